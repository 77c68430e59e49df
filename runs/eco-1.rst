=====================================================================
eco-1: ECO A and ECO B on the routed base
=====================================================================

1. Stages
=========

``make eco`` applies ECO A and then ECO B to the routed base of each
level, each as a stage of its own (``scripts/eco.mk``,
``flow/eco/eco_patch.py``, ``flow/eco/eco_layout.tcl``). A stage
synthesizes the patched RTL with the project's settings, compares every
endpoint of that netlist with the layout's netlist, and mends those
that differ. Synthesis reshuffles the whole netlist (4,368 of 9,049
endpoint cones change shape in the slice), so cones are not copied
wholesale: an endpoint is first rewired to an existing net or a small
gate on it where the solver proves that enough, and only the rest get
copied cones. New flops become scan flops on the clock leaf of the
nearest flop of their clock and join the nearest chain link. New
cells are legalized with every other cell locked, and only the changed
nets and the local nets over new or moved cells are routed again. A
check fails the stage if any cell of the clock tree changes. The stage
then fills, extracts and writes the revision's GDS, netlist and the
slice's views at each corner.

The stages ran on slice-12 and top-35 in ``build/eco`` with four
threads.

2. Slice
========

The next table gives the slice's two stages. Counts are those of
``scripts/eco_count.py`` against the base, filler and decap aside, and
timing is the flow's final report on the extracted layout.

======================  ==========  ==========
Figure                  ECO A       ECO B
======================  ==========  ==========
Flops added             11          11
Cells added             128         134
Cells removed           64          41
Cells resized           9           54
Cells moved             0           4
Added and moved         128 / 437   138 / 437
Setup WNS, slow         +9.9 ps     +35.0 ps
Hold WNS, fast          +4.0 ps     +3.2 ps
Router markers          0           0
Stage time              188 s       129 s
======================  ==========  ==========

ECO A's new flops are ``u_walker.candidate_skip``, ``grant_toggle``,
``skip_toggle`` and ``skip_tag[7:0]``, and ECO B's
``u_config.low_water`` and ``watermark[9:0]``. The worst setup path of
ECO A runs from ``slice_id[0]`` to ``u_walker.candidate_skip``. The
five spare outputs that ECO A drives each got a buffer, since sign-off
wants one at every port that switches; a first run that joined the
new flop's net to the port's net left them without.

The slice's whole sign-off run of the eco revision is given in the
README.

3. Top
======

The top's RTL is the same in both revisions, so its stages mend only
what the slices' new views change: the skip reports on the spare pins
now switch and are timed into the top's skip pick. The results of the
top's stages are given in the README. The top's sign-off of the eco
revision was not run.

4. Checks that can fail
=======================

- ``make eco-count-cases`` gives the count a pair of DEFs whose ECO
  adds and moves more than 2%, and requires its FAIL line.
- The equivalence proof of the slice's ECO B netlist against ECO A's
  RTL ends NOT-EQUIVALENT.
- A netlist whose new net and new cell shared a name stopped the
  sign-off command's netlist reader in a first run; new nets now take
  a suffix of their own.
