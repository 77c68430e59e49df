=====================================================================
slice-8 sign-off: the slice passes
=====================================================================

1. Run
======

The routed slice of run slice-8 (RTL 069fda3, flow 66cee36) was run
through every check of the sign-off command with ``--record``, after
the testbench's power-up fix (31469b5). The figures went into
``runs/signoff.csv``. The verdict line was::

    SIGNOFF PASS mqm_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The first whole run of the same layout had failed ``gatesim`` on all
24 gate-level runs. Registers start from random values there, and the
testbench judged the events and responses of the first cycles, before
the synchronized reset had reached them. The testbench now judges
outputs only from the eighth cycle of the power-up reset, and the
interface specification states that limit (section 3.2). A run of
``gatesim`` alone (lead-gatesim-slice) then passed 24 of 24 before
this whole run.

2. Figures
==========

The next table gives the main figures of the run.

========================  ===================================================
Figure                    Value
========================  ===================================================
Setup slack, SS           +45.1 ps, ``deq_queue[2]`` to ``deq_select_q[29]``
Hold slack, FF            +9.6 ps
Clock latency, SS         267 ps (budget 290 ps)
Clock skew                30.6 ps
Clock slew                30.6 ps at TT (limit 60 ps)
Port skew                 17.4 ps
Static IR drop            0.634% on VDD and VSS (4.44 mV, limit 1.5%)
Power, workload           69.7 mW, of which macros 66.8 mW (estimates)
Utilization               49.4%
Cell area                 2,887.5 um2 (taps included, fill excluded)
Macro area                5,056.1 um2
Synthesized cells         15,419
Coverage                  lines 99.4%, branches 96.3%
Mutants                   26 of 30, and 19 of 20 in control logic
========================  ===================================================

3. Open
=======

The mutant draw at this level left four survivors: ``bitmap_any`` and
``pool_valid != 4'b1111`` stuck at 1 in the free list's busy term (a
clock-gate enable), bit 21 of ``deq_select_q`` inverted in the depth
mux, ``cfg_write_q`` stuck at 0 while ``cfg_valid`` is high, and
``!lookup_issue`` stuck at 1 in ``replica_free``. Each needs a better
test or a shown reason why no port can see it. The memories have a
typical view only, so the slack, power and drop figures that involve
them are estimates.
