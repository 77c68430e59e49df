=====================================================================
top-1: first synthesis of the top
=====================================================================

1. Run
======

The top RTL of 6e8defc was synthesized with the slice as a black box,
timed by the provisional slice views that the top's flow draws from
the slice's ports and planned outline. Synthesis gave 37,335 cells,
9,310 of them registers, and by its own estimate of the layout missed
the 1,176 ps clock by 283 ps on ``core_clk``. The latest path ran from
the divider's ``u_clock_divider.axi_phase`` register to the
``axi_phase`` port. The log lines are kept with the tools' excerpts.

2. Findings
===========

The count is against the limits in the next table.

========================  ==========  ===========================
Figure                    top-1       Limit or estimate
========================  ==========  ===========================
Cells of the top's own    37,335      36,000 (locked ceiling)
Registers                 9,310       --
Clock, by the estimate    -283 ps     met at 1,176 ps
========================  ==========  ===========================

The top is 1,335 cells over its ceiling, and the estimate's latest
path is the ``axi_phase`` output, a single register to a port. The
miss follows from that port's budget rather than from logic, so the
constraint on ``axi_phase`` has to be read together with the
interface specification (section 3.1), which times it as a
``core_clk`` output.

3. Not run
==========

The top was not floorplanned or placed in this run, and the slice
views were provisional.
