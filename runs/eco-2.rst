=====================================================================
eco-2: ECO A and ECO B on the signed-off base
=====================================================================

eco-1 ran the stages on slice-12 and top-35. eco-2 runs them, changed
as below, on the base that ``make signoff`` signed off from a clean
checkout (slice-13 and top-38, run record signoff-1), whose layouts are
byte for byte those of slice-12 and top-37. ``make eco`` ran at
``e54fb5c`` in ``build/eco``.

1. Changes to the stages
========================

- **Inputs first read by the patch.** ECO A's logic reads ``pipe_id``,
  ``slice_id`` and ``spare_in[0]``, which no cell of the base slice
  reads. The stage had joined the new cells to the port nets, and the
  eco slice's sign-off run failed the electrical check on them, since
  sign-off wants a buffer at every port that switches. Each such port
  now gets a buffer beside its pin that takes all of its loads: six in
  ECO A.
- **Hold repaired once, on the extracted routed layout.** The stage
  repaired hold on estimated wires, only below zero and aimed past it.
  That left the top's ECO A at -5.7 ps at FF in eco-1; in a first run of
  eco-2 one endpoint of the top's ECO B at -1.2 ps took 3,105 buffers
  and 1,008 resized cells, and ECO B added or moved 3,709 instances
  against a limit of 1,118. Hold is now repaired only after the ECO's
  route, by the level's routed hold step (``flow/common/route_hold.tcl``,
  which the slice's ECO takes too), at ends under the 10 ps margin and
  only up to it. The top's clock step does not run, since the tree is
  frozen.
- **Views at both levels.** Each stage now writes its level's views,
  which the hand-off takes for the eco revision.

2. Counts and timing
====================

Counts are those of ``scripts/eco_count.py`` against the base, filler
and decap aside. Timing is the flow's final report on the extracted
layout.

======================  ==========  ==========  ==========  ==========
Figure                  Slice A     Slice B     Top A       Top B
======================  ==========  ==========  ==========  ==========
Flops added             11          11          0           0
Cells added             138         116         55          15
Cells removed           64          41          0           0
Cells resized           3           51          61          13
Cells moved             0           1           4           0
Added and moved         138 / 437   117 / 437   59 / 1,118  15 / 1,118
Hold buffers after      4           4           2           3
route
Setup WNS, slow         +6.9 ps     +33.6 ps    +52.7 ps    +52.7 ps
Hold WNS, fast          +11.1 ps    +11.0 ps    +10.2 ps    +10.1 ps
Router markers          0           0           0           0
Equivalence             EQUIVALENT  EQUIVALENT  EQUIVALENT  EQUIVALENT
======================  ==========  ==========  ==========  ==========

The top's RTL is the same in both revisions, so its stages copy no
logic: they repair the paths that the slice's new views change, and
hold on the routed layout. The slice's ECO A keeps the thinnest setup
margin of the four, +6.9 ps in the flow's timing; its worst path runs
from ``u_walker.candidate_valid`` to ``u_lookup.spare_count``.

The four proofs are in ``tools/logs/eco_equivalence.txt``. Scan shift
runs through the changed chains of both levels in both stages
(``make eco``, steps eco-scan-a and eco-scan-b).

3. Sign-off of the eco revision
===============================

Each level of the eco revision ran the whole sign-off command with
``--record`` on ECO B's layout (``signoff/mqm_slice_eco.toml``,
``signoff/mqm_top_eco.toml``), with [frozen] against the base's routed
database. These runs are named slice-eco-1 and top-eco-1 in the
README. A first run of each without ``--record`` failed only the
record check, since ``runs/signoff.csv`` had no row for the revision;
the top's first run was also stopped by the machine running out of
memory while four other jobs ran beside it.

The slice::

    SIGNOFF PASS mqm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +47.5 ps, hold +10.7 ps, drop 0.78%, 19,213 placed cells,
252 cells added and 1 moved against the base (goals of 437 each), no
DRC violation, coverage 99.5% of lines and 98.5% of branches, and
mutants caught 93.3% and 95.0%.

The top::

    SIGNOFF PASS mqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +66.7 ps, hold +8.6 ps, drop 0.83%, 54,097 placed cells, 70
cells added and 4 moved against the base (goals of 1,100), no DRC
violation, coverage 99.8% of lines and 99.2% of branches, and mutants
caught 96.7% and 95.0%. Its levels check read the slice's eco run
above. Both runs' figures are in ``runs/signoff.csv``.

The project's checks on both levels of the eco revision are in record
checks-4.

4. Release runs
===============

``signoff run --release`` ran on each level of both revisions after
both revisions had signed off, with the sources, constraints and
configurations of ``8436119``. The slice's runs came first::

    SIGNOFF PASS mqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mqm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first release run of the base top failed two checks::

    FAIL  levels       0 of 1 items passed
            fail mqm_slice: no run of its own has judged this GDS
    FAIL  record       24 of 25 items passed
            fail power_mw: 18.186, recorded as 576.22 (within 11.5)
    SIGNOFF FAIL mqm_top (not signed off): 28 passed; failed: levels, record

Both have one cause. The top's levels check reads the slice's whole
run in ``build/signoff-slice-full``, and that run had judged an
earlier GDS file of the slice; its DEF and every other input were the
ones in the build folder. Without a run of its own on the GDS, each
slice counted with no power at the top, which took the total from
576.2 mW to 18.2 mW and failed the record check. The slice's whole
sign-off ran again into ``build/signoff-slice-full`` on the current
GDS (SIGNOFF PASS mqm_slice: 29 passed), and the top's release run was
repeated. The two top runs::

    SIGNOFF PASS mqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mqm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passes in both, so their figures agree with
``runs/signoff.csv``: the base top at setup +104.5 ps, hold +8.9 ps and
576.2 mW, the eco top at setup +66.7 ps, hold +8.6 ps and 577.5 mW.
Each DRC run drew 370 of the die's 1,848 windows, as the sign-off runs
do. The eco top's release run took 116 minutes at eight threads and
the base top's repeated run 131 minutes at seven; the second started
while the first had 40 minutes left, and the two together had 28.9 GB
in use at the peak.

Release 1.0 is declared on these four runs.
