=====================================================================
slice-1 and slice-2: outline from the first full placement
=====================================================================

1. Cause
========

The first full pass of the slice (RTL d54d5b4) used the planned outline
of 98.28 x 176.58 um. Synthesis gave 15,206 cells and 3,585 registers,
well under the 24,000 cells that the requirements estimate, and the placed
design filled only 46.5% of the core::

    cells            19883
    cell_area_um2   2738.8
    macro_area_um2  5056.1
    core_area_um2  16765.3
    utilization_pct   46.5

``NODES`` is already at its largest value for this kit (1,024), so the
outline, not the node count, had to follow the cell count.

2. Fix
======

The core was sized for 48% from the placed areas, (2,739 + 5,056) /
0.48 = 16,240 um2, at a height of 1.80 times the width. The core is
94.50 x 171.72 um (1,750 sites by 636 rows), inset by 1.08 um, which
gives a die of 96.66 x 173.88 um. The macro script takes every
position from the core and the macro sizes, so only the outline in
``flow/mqm_slice/config.mk`` changed.

3. Results
==========

The next table compares the two runs on the same netlist.

============================  ================  ================
Figure                        slice-1           slice-2
============================  ================  ================
Die (um)                      98.28 x 176.58    96.66 x 173.88
Utilization                   46.5%             48.0%
Setup WNS, slow corner        +80.3 ps          +82.6 ps
Hold WNS, fast corner         +2.8 ps           +1.8 ps
Congested gcell edges         1                 5
============================  ================  ================

The south band below the node banks shrank from 15.2 to 12.5 um. The
five congested edges in slice-2 each lacked one track and all had free
tracks nearby. Neither run was routed or taken through the clock tree.
