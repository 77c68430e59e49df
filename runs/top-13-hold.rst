=====================================================================
top-13 to top-35: hold repair at the top, by cause
=====================================================================

1. Classes before repair
========================

top-12 spent about 14,000 of its 63,300 cells on hold buffers, 9,800
after the tree and 4,400 after global routing, at a 30 ps margin.
``flow/common/hold_classes.tcl`` now lists, ahead of the repair after
the tree, every endpoint under the margin by where its worst path
starts and ends, with the mean clock arrival at the launching and the
capturing register (slow corner, at a slice its clock pin). top-13
re-ran top-12's settings on the slice-10 views and printed this::

    hold_classes: 8750 endpoints under 30.0 ps
    class                  endpoints     <0    <10    <20  worst (ps)
    block_to_register            108      0      0     24        11.1
    input_port                   283    236    268    270       -32.9
    register_to_register         232      0      5     51         1.7
    scan_shift                  8127     73    990   4520       -23.5

Scan shift links (``QN`` to the next flop's ``SI``) are 93% of the
endpoints. Most of them meet hold by 10 to 30 ps with no buffer: the
link is a short wire between neighbours, and its slack is the flop's
clock-to-output less the ``SI`` hold time and the skew between the two
leaves. They took buffers only because of the 30 ps margin, which had
been raised from 10 ps for one AXI input that lost 19.5 ps between the
repair on global routes and the extracted layout in top-3. That input
now has its port buffer beside the pin (top-10), and in the runs below
the AXI inputs lost 4 ps.

The inputs (admission, AXI, scan and ``pipe_id``) are the one class
that fails hold by much. Their minimum input delay is 0 at the
registers' mean clock arrival, and the capturing registers sit behind
gates that put them up to 40 ps after that mean, so each needs 40 to
70 ps of delay on its path. These are the interface's budget and are
repaired as they are. The slices' outputs into the top's registers
and the top's registers into the slices come next: the top's registers
are clocked about 30 ps after the slices' (section 3), which makes the
first class the harder one.

2. Margin and repair
====================

The margin is set back to the 10 ps of the slice, and taken from what
the runs measured:

- repair on global routes to extracted layout: the AXI inputs lost 4 ps
  (top-15), scan links between two gated groups up to 14 ps (top-21);
- flat timing against the block's own: a few ps (checks-2 read flat
  hold 13.5 ps under sign-off's at the top, on paths whose ends had
  moved since, and the slices keep their own margin);
- the fast corner is the one that binds, since the slow corner keeps
  20 ps and more on every class.

A margin that covers the worst of these before routing would buy back
most of the scan buffers. Instead the repair before routing stops at
10 ps, and the routed layout is brought back to 10 ps on its extracted
parasitics (``flow/common/route_hold.tcl``), where only the endpoints
that lost slack take a buffer. That step reads the extracted
parasitics into each corner, repairs hold, legalizes the new cells
with every other cell locked and routes again only the nets that
changed. In top-33 it found 295 endpoints under 10 ps (worst
-16.7 ps), added 299 buffers and left the router with no marker.

The router's hold repair goes on padding endpoints that already meet
the margin. In top-15 it added 1,633 of its 3,415 buffers after
global routing with the worst hold slack already at +10.6 ps. The
top's flow stops it at the margin (``tools/hold_repair.tcl``).

3. Results
==========

The hold buffers of each run are given in the next table. Classes are
those before the repair after the tree. Hold is the flow's final
figure at the fast corner on the extracted layout.

========  ====================================  ======  ======  ======  =======  ==========
Run       Change                                Tree    Global  Routed  Total    Final hold
========  ====================================  ======  ======  ======  =======  ==========
top-12    30 ps margin (record top-6)           ~9,800  ~4,400  --      ~14,200  +13.2 ps
top-13    top-12's settings, classes listed     9,773   --      --      --       --
top-14    10 ps margin                          1,866   3,158   --      5,024    -6.1 ps
top-15    and M5 straps at 2.16 um              1,983   3,415   --      5,398    +2.1 ps
top-21    and repair stops at the margin        1,825   784     --      2,609    -3.4 ps
top-29    section 2 on the M4 to M7 tree        2,628   676     383     3,687    +9.5 ps
top-33    section 2                             1,996   620     299     2,915    +10.0 ps
top-35    and the port buffers, final settings  1,978   621     422     3,021    +10.0 ps
========  ====================================  ======  ======  ======  =======  ==========

top-14's miss was ``u_admission.input_lane[1]``, whose clock gate stood
82 um from its registers; the subtree behind it ran 251 um and put
those registers 20 ps late after routing. top-21's was a scan link
between two fan-out table groups. Both are what the repair on the
routed layout now takes.

In top-33 the 2,915 buffers go mostly to the inputs (3 to 4 each on
195 endpoints) and to scan links between gated groups. With the tree
on M5 to M7 (record top-20) no path from a slice into the top's
registers missed hold before repair (worst +2.5 ps, against -17.2 ps
in top-14). The classes before repair in top-33 were these::

    hold_classes: 1457 endpoints under 10.0 ps
    class                  endpoints     <0    <10    <20  worst (ps)
    block_to_register             29      0     29     29         2.5
    input_port                   195    159    195    195       -56.6
    register_to_register           7      1      7      7        -1.6
    scan_shift                  1226    140   1226   1226       -17.2

4. Open
=======

The inputs keep most of the remaining buffers. Clocking the registers
that capture them earlier would cut those, but the port check of the
sign-off command holds them within 30 ps of the mean arrival, and the
tree builder places them by its own balance. Clock-aware ordering of
the scan chains, which would keep most links inside one leaf, was not
tried.
