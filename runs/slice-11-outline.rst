=====================================================================
slice-11: the slice at its 48% outline
=====================================================================

1. Cause
========

The slice's outline was set from its first full placement, whose cells
took 2,739 um2. At RTL freeze the routed slice (slice-10) held
2,913.2 um2 of cells and taps beside 5,056.1 um2 of macros, so its
96.66 x 173.88 um die held 49.1% by the specification's count, and
49.6% by the flow's. The limits now hold a goal on the die area of
17,000 to 17,400 um2.

2. Fix
======

The core is sized for 48% from slice-10's areas, (2,913 + 5,056) /
0.48 = 16,602 um2, at a height of 1.80 times the width. Rounded to the
placement grid it is 95.58 x 173.61 um (1,770 sites by 643 rows), and
with the core margin of 1.08 um the die is 97.74 x 175.77 um, or
17,180 um2. The pins stay on the south edge in the same order, and the
macro script places the macros as before from the new core.

The first route of the new outline left 532 markers after the
clean-up, about 520 of them M4 spacing, short and end-of-line faults at
x = 37.5 um, the pin edge of the first pair's east node bank. That
bank's west edge had moved to 37.476 um, midway between two M5 tracks
(at 0.012 + 0.048 k um), where the router could not reach its M4 pins
without crossing a neighbour's. The banks of slice-10 stood a quarter
pitch or more from that midpoint. The macro script now moves a macro
whose pins face west by whole sites until its pin edge lies within a
quarter pitch of an M5 track, which put the bank at 37.368 um and left
the others where they were. The route then closed with no marker.

Global routing overflowed three M6 edges over the same bank, where
nets from the first pair's channel cross it on M6, the only free
horizontal layer over the banks. M6 carries 17% of its tracks over the
whole slice, and keeps a tenth of them in reserve in place of a
quarter, set ahead of global routing so that placement is unchanged.

3. Results
==========

The next table compares the frozen slice-10 with slice-11 (flow
a5c8228). Sign-off figures are from the whole sign-off run of
slice-11, which passed every check but the record, whose figures it
compared with slice-10's.

============================  ================  ================
Figure                        slice-10          slice-11
============================  ================  ================
Die (um)                      96.66 x 173.88    97.74 x 175.77
Die area (um2)                16,807            17,180
Core area (um2)               16,228            16,594
Cells and macros over core    49.1%             48.0%
Setup WNS, sign-off           +38.7 ps          +46.9 ps
Hold WNS, sign-off            +8.1 ps           +4.9 ps
Global route overflow         9 edges           0
Router markers                0                 0
Cell area (um2)               2,913.2           2,908.7
Cells placed                  22,179            21,860
============================  ================  ================

The slice's hold at sign-off is 3 ps lower than slice-10's. Its worst
endpoints are the node banks' inputs, which want about 50 ps at every
corner, and the top's flat check reads the slice's registers with the
top's tree (record top-20).
