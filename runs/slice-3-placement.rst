=====================================================================
slice-3: placed slice on the RTL of c9cb180
=====================================================================

1. Run
======

The slice RTL of c9cb180 (dequeue select and node accounting
shortened) was taken through synthesis, the 96.66 x 173.88 um
floorplan, scan swap and stitching, and placement. Synthesis gave
15,158 cells and 3,614 registers, met by its own estimate with 4 ps to
spare. The placed summary reads::

    setup_wns_ps      51.1
    setup_tns_ps       0.0
    hold_wns_ps       -1.8
    cells            19820
    cell_area_um2   2765.6
    utilization_pct   48.2

Placement thus meets its target, a setup WNS at the slow corner no
worse than -59 ps (5% of the period), with 51 ps to spare.

2. Worst paths
==============

The worst setup paths by kind are listed in the next table.

=========================================================  ========  ==============================================
Path                                                       Slack     Cause
=========================================================  ========  ==============================================
``u_config.cfg_rdata[9]`` to port ``cfg_rdata[9]``          +51 ps   register placed in the north, 206 ps slew on the
                                                                     INVx1 that drives the wire to the south pin
port ``cfg_valid`` to ``cfg_addr_q[0]``                     +98 ps   the port loads some 50 data registers' enables
``u_dequeue.pending_valid`` to ``u_free_list.free_count``  +154 ps   ripple of full adders, 22 cells deep
``u_head_ram.u_macro`` to ``u_lookup.spare_count[9]``      +183 ps   head read (240 ps with derate), then a sum
``deq_select_q[19]`` to ``u_bank4`` ``ren_in``             +174 ps   queue select, empty test and bank decode,
                                                                     16 cells
=========================================================  ========  ==============================================

The twenty worst endpoints are the configuration read-data outputs
(+51 to +76 ps). Their registers follow the configuration logic to the
north memories, far from the south pins, and only the output budget of
301 ps after the 840 ps output delay is left for the wire.

3. Congestion
=============

The trial global route ends without overflow::

    Total          1676794        286406           17.08%             0 /  0 /  0

The fullest gcells, at 96% of their capacity, lie at (37.6, 16.0) um,
the pin edge of node bank 1, where the bank's 213 pins meet the
channel.

4. Picture
==========

The picture is ``build/mqm_slice/mqm_slice_place.png``. Logic fills
the lower halves of both bank channels and the space between the north
memories. The channels beside the upper banks and the south band below
the banks are only partly used, so the outline has room for the clock
tree and repair.

5. Open
=======

- Hold is 1.8 ps short at the fast corner on ``uc_payload_q`` to the
  node banks' write data, with ideal clocks. The macros need 50 ps of
  hold, which hold repair after the clock tree must add.
- The clock tree (290 ps budget inside the slice) and routing have not
  been run. The clock wires are estimated on M5.
- ``signoff run --early`` on the placed DEF passed lock, placement
  (taps), constrained, exceptions and sdc.
