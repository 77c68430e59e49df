=====================================================================
top-37: the north ports' slew, the slices' clock and flat timing
=====================================================================

top-35 left three items open: its whole sign-off run failed electrical
(0.352 ns of slew at the buffer of ``axi_wdata[7]``, limit 0.32 ns) and
slack (``adm_valid[1]`` at -0.3 ps of hold at FF), and flat timing
across both levels failed hold on 304 inputs by up to 27.5 ps at FF and
on two slice outputs by 13.2 ps in the shift mode (checks-3). top-37
is the flow of ``dbaf739`` on the slice-12 views. This record gives
each cause, the fix and the figures before and after.

1. The north ports' slew
========================

The AXI and scan ports sit on the north edge, above the upper slices,
where the core had no rows. The placer put each port's buffer next to
its logic in the spine, so the port drove about 180 um of M7 itself.
In top-35's extraction that wire had 2,227 ohm and 48 fF, 43 fF of it
to its two neighbours on adjacent tracks, and the slew at the buffer
came to 0.352 ns. A non-default rule with double spacing on those nets
(top-36) made it worse (13 pins, up to 0.434 ns).

The fix gives the buffers rows beside their pins: a strip of 20 rows
(5.4 um) between the upper slices and the core's north edge, of which
the rows' halo above the slices leaves twelve. One pair of M6 straps
crosses the strip and joins its rails to the M7 straps. The die grows
from 439.128 x 412.02 to 439.128 x 417.42 um.

The first run with the strip let the placer use it: 4,474 cells,
779 of them flops, went there, the tree stretched to reach them, and
after the tree the worst setup path read -172.8 ps (``scan_en`` into
the fan-out table) with 4,586 hold buffers. A placement blockage now
covers the strip until the port buffer step ahead of repair, which
takes it off once the north ports' buffers stand there.

==================================  ============  ============
Figure                              top-35        top-37
==================================  ============  ============
worst slew at a north port buffer   0.352 ns      within limit
sign-off electrical                 fail          13 of 13
==================================  ============  ============

2. The slices' clock against the top's registers
================================================

The slices' flops were clocked before the top's registers, so flat
timing, which counts the port budgets from the mean over both levels,
read the inputs into top registers short of hold. The fix delays each
slice's clock pin by one buffer beside it, chosen so that the slice's
flops meet the mean arrival of the top's core_clk registers. The
slice's view stage now writes the mean arrival of its own flops behind
its clock pin (``mqm_slice_clock.txt``: 3,614 flops, 247.8 ps at SS
with the late derate), and the top adds to it the pin's arrival and
the change of the view's clock tree path with the pin's slew.

Measured after the tree on estimated wires, the slices came 10 to 32
ps after the top's mean, which was wrong: the estimate put the slice
pins about 100 ps and the top's registers about 55 ps later than
extraction does. The step therefore runs on the extracted routed
layout, ahead of the hold repair there (``flow/mqm_top/route_clock.tcl``,
called from ``flow/common/route_hold.tcl``). In top-37 it read::

    route_clock: mean arrival of 9330 top registers 505.5 ps, slice tree 247.8 ps
    route_clock: u_slice0 flops 15.9 ps before the top's mean, 1 buffers, now -5.5 ps
    route_clock: u_slice1 flops 22.9 ps before the top's mean, 1 buffers, now 0.5 ps
    route_clock: u_slice2 flops 14.6 ps before the top's mean, 1 buffers, now -7.1 ps
    route_clock: u_slice3 flops 13.1 ps before the top's mean, 1 buffers, now -8.3 ps
    route_clock: u_slice4 flops 20.9 ps before the top's mean, 1 buffers, now -0.3 ps
    route_clock: u_slice5 flops 26.8 ps before the top's mean, 1 buffers, now -3.9 ps
    route_clock: u_slice6 flops 18.4 ps before the top's mean, 1 buffers, now -2.5 ps
    route_clock: u_slice7 flops 18.4 ps before the top's mean, 1 buffers, now -2.8 ps

Seven slices took a BUFx6f_ASAP7_75t_L and one a BUFx6f_ASAP7_75t_R.
The hold repair on the extracted layout then added 59 buffers. Flat,
on the flow's final layout (``make check-clock-tree FLAT_STAGE=final``,
with the boundary nets of section 3)::

    top: 9215 registers, late insertion 494.2 to 519.7 ps, mean 505.5 ps
    slices: 28912 registers, late insertion 487.4 to 530.0 ps, mean 505.4 ps
    PASS  clock_tree  core_clk insertion 530.0 ps (at most 595), core_clk skew 41.1 ps (at most 100)

============================  =================  ===============
Figure (flat, SS, late)       top-35 (checks-3)  top-37
============================  =================  ===============
top registers, mean           509.1 ps           505.5 ps
slice flops, mean             467 ps             505.4 ps
insertion, latest register    534.9 ps           530.0 ps
skew across both levels       80.9 ps            41.1 ps
============================  =================  ===============

checks-3's figures were read before the boundary nets were joined
(section 3), which left out the wire from each slice's clock pin to
its root buffer; part of its 42 ps gap is that.

3. Flat timing across the slices' edges
=======================================

The first flat run of top-37 failed hold at FF by 20.1 ps on 149
endpoints, all slice responses into the response merge. The path
showed the slice's output buffer driving about 1 fF with no wire to
the top register, where the top with the slice's views reads 15 fF and
8.7 ps of wire, and +27.5 ps of slack. Flat timing reads each slice's
parasitics under its instance path and the top's as they are, so a net
across a slice's edge is two nets to the timer, which uses the
driver's half alone. ``scripts/spef_boundary.py`` now joins the halves
of each such net (2,293 nets) into one network, read last.

========================  ===================  ==================
Flat, top-37 final        halves apart         halves joined
========================  ===================  ==================
func SS setup             +57.7 ps             +57.7 ps
func SS hold              (not read)           +32.9 ps
func FF hold              -20.1 ps, 149 ends   +9.6 ps
shift SS hold             (not read)           +42.6 ps
shift FF hold             (not read)           +16.0 ps
result                    FAIL                 PASS
========================  ===================  ==================

The worst flat hold path is now inside a slice
(``u_dequeue.rsp_tag[3]`` to ``pending_tag[3]``'s scan input, 9.6 ps).

4. The inputs' hold margin
==========================

An input's budget counts from the register nearest the mean clock
arrival, which sign-off and flat timing pick again on their own
timing. The flow alone now repairs inputs 15 ps beyond their hold
budget after the tree (``constraints/mqm_top.flow.sdc``). Before
repair the input class had 223 endpoints under the margin, worst
-73.0 ps with the 15 ps included.

5. The flow's figures
=====================

==============================  =============  ============
Figure                          top-35         top-37
==============================  =============  ============
setup WNS, slow                 +52.0 ps       +70.1 ps
hold WNS, fast (flow)           +10.0 ps       +10.2 ps
global route overflow           2              0
routing violations              0              0
cells                           54,472         55,888
hold buffers (tree, GR, route)  1,978/621/422  2,720/448/59
==============================  =============  ============

A partial sign-off run of top-37 (placement, grid, electrical,
parasitics, slack, corners, routing, clocks) passed all eight checks,
with setup +104.5 ps and hold +8.9 ps.
