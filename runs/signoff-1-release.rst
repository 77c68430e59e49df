=====================================================================
signoff-1: make signoff from a clean checkout (slice-13, top-38)
=====================================================================

1. The run
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` ran once,
as one command, in a fresh clone of ``c80cf4a`` whose ``build`` was an
empty folder. It synthesized and laid out both levels, ran the whole
sign-off command on each and then the project's checks. The layouts
are named slice-13 and top-38 in the run table. Their DEFs are byte for
byte those of slice-12 and top-37 in the working build, so the layout
records of those runs hold for them.

2. Sign-off
===========

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS mqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============  ==============
Figure                     slice-13        top-38
=========================  ==============  ==============
setup slack, SS            +46.9 ps        +104.5 ps
hold slack, FF             +4.9 ps         +8.9 ps
static drop, worst rail    0.78%           0.83%
die                        97.74 x 175.77  439.128 x 417.42
                           um              um
standard-cell area         2,908.7 um2     8,116.0 um2
placed cells               19,064          54,027
DRC violations             0               0
lines / branches covered   99.4% / 98.4%   98.9% / 98.3%
mutants caught             93.3% / 95.0%   93.3% / 95.0%
power (workload)           69.75 mW        576.2 mW
=========================  ==============  ==============

``--record`` wrote these runs' figures to ``runs/signoff.csv``. The
slice's rows are unchanged from slice-12's. Against the README of the
previous state, the top's rows differ where top-38 differs from top-12,
whose figures the file held, and three differences are findings:

- **Synthesized cells of the top: 39,193, where the README and the
  specification's size by unit give 39,322.** The top's synthesis ran
  again because its constraints file changed (the input hold margin of
  the flow, which only acts after the tree); its netlist changed with
  it. The specification's size by unit (section 1.3.1) now names both
  figures; its table by unit is of the earlier synthesis.
- **The top's static drop: 0.83%, where top-35's run read 0.15%.**
  top-15 read 0.83% on the same grid. The sign-off command's drop of
  top-35 is not explained; top-38's agrees with top-15's.
- **The core area that the sign-off command gives for the top: 96,966
  um2, against 18,489 um2 for top-12.** The command counts the area
  that the rows span, and the north strip's rows now reach the die's
  north edge.

3. The project's checks
=======================

The project's checks in the same command failed flat timing and the
clock tree check: the boundary parasitics script stopped on
``pipe_id[0]``, which has no net in the sign-off command's parasitics
of the slice, since no cell of the base slice reads it. The script now
takes those ports from the slice's netlist (``ad3e9e3``), and
``make check-project`` ran again in the same clone on the same sign-off
runs; its results are in record checks-4.

4. Margins entering the ECOs
============================

=============================  ==============  ==============
Margin at sign-off             slice-13        top-38
=============================  ==============  ==============
setup, SS                      +46.9 ps        +104.5 ps
hold, FF                       +4.9 ps         +8.9 ps
static drop against 1.5%       0.72 points     0.67 points
=============================  ==============  ==============

Flat across both levels (record checks-4), the latest register is
62.7 ps inside the 595 ps insertion limit and the skew 59.5 ps inside
its 100 ps.

The slice's hold is the thinnest of these. The ECO stages repair hold
on their own routed layouts to the 10 ps margin (record eco-2).
