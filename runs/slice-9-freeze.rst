=====================================================================
slice-9 and slice-10: the frozen RTL routed and signed off
=====================================================================

1. Runs
=======

Both runs took the slice of the frozen RTL (d0d957b), whose one change
from 069fda3 is ``spare_out`` widened from 4 to 12 bits for the skip
reports, through ``make final views LEVEL=mqm_slice`` on 8 threads.
slice-9 ran the flow of 76f9f22. slice-10 reran the routing stage with
the marker hook of a1578a9 and shares the placement, tree and global
route of slice-9.

2. Router markers of slice-9
============================

slice-9 closed detailed routing with three markers at the write
address pin ``waddr_in[4]`` of ``u_node_memory.u_bank5``, and the
sign-off run that followed failed on them::

    fail rules/Lef58SpacingEndOfLine/M4: 1 ... _06281_ and
         inst:u_node_memory.u_bank5.u_macro at 37.028 72.252 um
    fail rules/Metal_Spacing/M4: 2 ... VDD and _06281_ at 37.002 72.276 um

The pin is 24 nm wide at the macro's west edge, and the router's patch
on it reached the macro's own M4 supply shape. Routing the net again
alone, with the same settings, left the same three markers. Routing it
again together with the 81 signal nets within 1.5 um of the markers
cleared them, and so did the net alone with two other router seeds.
The flow now runs the first of these after detailed routing
(``flow/common/route_clean.tcl``), since it needs no change of seed.

3. Figures
==========

The next table compares the two runs, from the flow's final report.

=============================  ============  ============
Figure                         slice-9       slice-10
=============================  ============  ============
Setup WNS, SS                  +35.9 ps      +36.2 ps
Hold WNS, FF                   +6.9 ps       +6.6 ps
Global route overflow          9 edges       9 edges
Router markers                 3             0
Cells                          22,179        22,179
Cell area                      2,994.0 um2   2,994.0 um2
=============================  ============  ============

4. Sign-off of slice-10
=======================

The whole run with ``--record`` (figures in ``runs/signoff.csv``) gave::

    SIGNOFF PASS mqm_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its main figures are given in the next table.

========================  ===================================================
Figure                    Value
========================  ===================================================
Setup slack, SS           +38.7 ps, ``deq_queue[1]`` to ``deq_select_q[20]``
Hold slack, FF            +8.1 ps, ``uc_payload[33]`` to its port register
Clock latency, SS         264 ps (budget 290 ps)
Clock skew                47.6 ps
Port skew, SS             36.3 ps (at most 58.8 ps)
Static IR drop            0.634% on VDD and VSS (4.44 mV, limit 1.5%)
Utilization               49.6%
Cell area                 2,913.2 um2 (taps included, fill excluded)
Macro area                5,056.1 um2
Synthesized cells         15,427
Coverage                  lines 99.4%, branches 96.3%
Mutants                   27 of 30, and 19 of 20 in control logic
========================  ===================================================

5. Mutant survivors
===================

From e834022 the lanes run fills one queue in each slice and empties
it beside an empty neighbour, and 8b83751 takes the fill past 512
nodes. That catches mutant 5 (bit 21 of ``deq_select_q`` inverted in
the depth mux), which survived in slice-8's draw, because no run had
taken a queue past 213 nodes. The whole run above read the testbench
while that phase was being added, and a run of the mutation check
alone on 8b83751 caught mutant 5 too and left the same four survivors. Each was run by hand against
all twelve testbench runs with every output traced in every cycle, and
the traces matched the real RTL's exactly. The reasons why no port can
show them are these:

- 0 and 109, ``bitmap_any`` or ``pool_valid != 4'b1111`` stuck at 1 in
  the free list's busy term. The term only enables clock gates. The
  extra cycles reload registers with their own values or refresh the
  search group, which decides which free node is claimed next, and node
  numbers never reach a port. The cost is power only.
- 27, ``cfg_write_q`` stuck at 0 in its hold branch. Its register is
  clocked through a gate enabled by ``cfg_valid``, so with ``test_mode``
  low every edge that reaches it takes the load branch. Only shift
  mode uses the hold branch.
- 29, ``!lookup_issue`` stuck at 1 in ``replica_free``. The top holds
  broadcasts from the cycle of a replica request, so the last lookup is
  issued at least two cycles before the replica access can start.

A check of any of them needs an internal signal or a sequence that the
interface specification forbids. The memories have a typical view
only, so slack, power and drop figures that involve them are
estimates.
