=====================================================================
checks-4: the project's checks on both revisions
=====================================================================

``make check-project`` ran on the layouts of the clean sign-off run
(slice-13 and top-38, record signoff-1), reading the sign-off command's
netlists and parasitics, and ``make check-project-eco`` on the layouts
of ECO B at both levels (record eco-2), reading the flow's netlists and
extraction with the eco revision's RTL and testbench. The eco figures
are named checks-eco-1 in the README.

1. Results
==========

=============  =========================================  =========================================
Check          Base (slice-13, top-38)                    Eco (ECO B at both levels)
=============  =========================================  =========================================
SLVT share     slice 62 of 19,064 cells (0.3%), top       slice 114 of 19,213 (0.6%), top 6,909
               6,893 of 54,027 (12.8%)                    of 54,097 (12.8%)
four-state     no unknown on the 12 control outputs in    the same, in the eco revision's 12 runs
               the 12 runs
scan shift     4 chains of 3,614 flops in the slice, 36   4 chains of 3,636 flops, 36 of 38,418
               of 38,242 at the top
flat timing    setup +65.5 ps (func SS), hold +8.9 ps     setup +50.6 ps (func SS), hold +10.1 ps
               (func FF), shift hold +15.7 ps (FF)        (func FF), shift hold +15.9 ps (FF)
clock tree     core_clk insertion 532.3 ps, skew 40.5     core_clk insertion 533.4 ps, skew 44.4
               ps; axi_clk 518.9 ps, 4.9 ps               ps; axi_clk 512.7 ps, 5.1 ps
idle power     slice 0.118 of 2.941 mW (4.0%), top 2.299  slice 0.120 of 3.038 mW (4.0%), top 2.307
               of 17.564 mW (13.1%)                       of 18.050 mW (12.8%)
=============  =========================================  =========================================

Flat timing and the clock tree join the two halves of each net across
a slice's edge (record top-37, section 3). On the sign-off command's
parasitics nine slice inputs have no net, since no cell of the base
slice reads them (``pipe_id``, ``slice_id``, ``spare_in``); the script
takes that from the slice's netlist and lists them.

Flat, the slices' flops and the top's registers are clocked together:
at SS with the late derate the top's 9,215 registers average 512.2 ps
and the slices' 28,912 flops 508.3 ps in the base, 506.0 and 505.9 ps
in the eco revision.

2. Runs and findings
====================

- The clean run's own checks failed flat timing and the clock tree,
  since the boundary script stopped on ``pipe_id[0]``, which has no net
  in the sign-off command's parasitics of the slice (record signoff-1).
  The base's figures above are from ``make check-project`` run again
  in the same clone at ``8a45f96``, on the same sign-off runs.
- The first run of the eco checks failed four-state, since the check
  read the base's run list while the eco revision's runs carry eco
  tests and write logs of other names; the check now reads the run list
  of the revision under test.
- The first runs of the eco idle-power check failed the workload on the
  netlists with copies out of order in queue 15 from cycle 1693. The
  check's recipe named the base testbench's folder, so the eco netlists
  ran against the base's reference model, which does not prune; it now
  takes the revision's. The same netlists with the eco testbench pass
  the workload alone (top and slice netlists together, and each with
  the other level's RTL).
- While that was open, the netlist simulations' flop and latch models
  were given 10 ps from clock to output (``8a45f96``), on the guess of
  a race in the zero-delay clock tree. The guess was wrong, as above,
  but the delay stays: it keeps register outputs from moving in the
  same step as any clock edge. The base's checks above ran with it.
