=====================================================================
top-2: top placed on the slice flow's views
=====================================================================

1. Run
======

The top RTL of 069fda3, in which ``axi_phase`` comes from an
``axi_clk`` register, was taken through synthesis, floorplan and
placement by ``make report LEVEL=mqm_top THREADS=8`` in 2 min 33 s.
The slice was read through the views of slice-5 (abstract and Liberty
of the placed slice), and the top's constraints were its flow
constraints with ``scan_en`` and ``test_mode`` released at a 470 ps
budget. All figures rest on the placed slice's views and on the
memories' typical-only models, so they are estimates. A later
``make all THREADS=8`` from the committed flow of 2c3b3f2 repeated
both levels in 3 min 42 s with the same figures and the same views.

Synthesis gave 37,123 cells, 9,310 of them registers, which is 1,123
cells over the locked ceiling of 36,000 for the top's own logic.

2. Results
==========

The next table compares the run with the last placement on the
provisional slice abstract, which had no record of its own. That run
took the RTL of 5d4d53a, and its slack excluded ``axi_phase``.

============================  ===================  ==========
Figure                        provisional views    top-2
============================  ===================  ==========
Setup WNS, slow corner        +153.4 ps            -18.0 ps
Worst functional path         +153.4 ps            +29.8 ps
Setup TNS                     --                   -41.7 ps
Hold WNS, fast corner         --                   +12.0 ps
Placed cells                  --                   44,937
Cell area                     --                   7,077 um2
Congested gcell edges         62                   567
============================  ===================  ==========

Placement thus meets its target, a setup WNS at the slow corner no
worse than -59 ps, with 41 ps to spare. ``axi_phase`` now meets both
budgets, with +784 ps against ``axi_clk`` and +198 ps against the
590 ps ``core_clk`` budget.

3. Worst paths
==============

The worst setup paths by kind are listed in the next table. Depth
counts the cells on the path, and wire is the sum of the half
perimeters of its nets.

==========================================================  =======  =====  ======  ================================
Path                                                        Slack    Depth  Wire    Cause
==========================================================  =======  =====  ======  ================================
port ``scan_en`` to ``u_slice7/scan_en``                    -18.0    6      505 um  north port to the south-east
                                                                                    slice, 359 ps of buffers and wire
port ``scan_en`` to ``u_slice6/scan_en``, ``u_slice3``      -13.5,   --     --      the same tree
                                                            -10.1
``u_fanout_table.issued_tag[0]`` to ``scan_pointer[7]``     +29.8    23     135 um  release scan, OR chains
``u_dispatch.skid_count[1]`` to
``unicast[2].u_fifo.count[4]``                              +39.1    27     324 um  FIFO count across the spine
==========================================================  =======  =====  ======  ================================

The three failing endpoints are slice ``scan_en`` pins. The slice's
view asks for 330 ps of setup there, which is its own ``scan_en`` tree
inside the 361 ps that the slice keeps, so the top has 310 ps from its
470 ps input budget to the pin. The port stands on the north edge, as
the interface specification places every test port, and the route to
the lower row passes over the upper row and the spine. No functional path fails, so the RTL
limits none of them at this stage.

4. Congestion
=============

The trial global route ends with overflow on the horizontal layers::

    M2             1229538        241982           19.68%             2 /  0 / 195
    M4             1050541        306103           29.14%             2 /  0 / 264
    M6              732186        222039           30.33%             1 /  0 / 107
    Total          8175893       1146974           14.03%             5 /  1 / 567

The worst gcell lacks three tracks, and the fullest area, at 103% of
its capacity, lies at (241.7, 214.3) um in the middle of the spine. On
the provisional abstract the same route left 62 edges over.

5. Picture
==========

The picture is ``build/mqm_top/mqm_top_place.png``. Of the 43,301
placed cells, 98% lie between x = 44 and 381 um, and the densest 40 um
column, with 6,538 cells, is x = 240 to 280 um. The channels between
the slices stay empty.

6. Open
=======

- ``scan_en`` misses by 18 ps at the top. It needs a tree from the
  north edge that reaches the lower row over the channels, or a smaller
  share for the slice.
- The top is 1,123 cells over its locked ceiling.
- The clock tree, hold repair after it and routing have not been run,
  and the views are those of the placed slice.
