====================================================================
meiningen-QM design review
====================================================================

The architecture of meiningen-QM was reviewed before design work by
reviewers who had no part in it and worked only from the requirements
and the architecture plan. Each finding below is a failing case that
the reviewers worked through step by step. The plan was fixed before
the RTL was written, and the specification carries the fixes. A
second review found the five cases of section 2, whose fixes are
decisions recorded in the interface specification, and a review of the
skip report path before netlist freeze found those of section 3.

Severity is serious where the case loses or misroutes data, stops
traffic, or breaks a target, and moderate where a target or estimate
was wrong but the design still worked.

1. Review of the architecture plan
==================================

The findings on the architecture plan are given in the next table.
Every testbench run compares every field of every response with the
reference model, and the runs named below aim at the case itself. The
clock-tree findings (R7, R8 and R10) have no measurement yet, because
their scripts need the clock trees.

===  =================================  ========  ===================================  ===============================
ID   Failing case                       Severity  Fix                                  Covered by
===  =================================  ========  ===================================  ===============================
R1   The multicast payload (pointer,    serious   Descriptor bits 19:18 are reserved   ``+test=fields`` (every field
     length, tag, source port, two                and carry no flags. A type bit is    of both kinds at its limits)
     flags, copy ID) and a type bit               added, and the payload is exactly
     need 56 bits, two more than the              54 bits with the source port kept.
     node holds.
R2   With word-aligned lists and a      serious   The head is {count[4:0],             ``+test=all_groups`` (all 2,048
     9-bit start, only 512 of 2,048               start[10:0]}, start in units of      groups with one replica in
     groups can hold one replica in               two records, up to 31 replicas a     every slice, groups 0 and
     slice 0.                                     group in a slice.                    2,047)
R3   Responses tied to their            serious   The route sends dequeues to at most  ``+test=workload``
     requesting lane block a lane                 four slices a cycle, so at most      (``out_per_cycle``) and
     whenever two lanes hit one slice             four responses arrive together, and  ``+test=lanes`` (two lanes to
     (59% of cycles), so output falls             the merge puts each on a lane of     one slice every cycle)
     below four a cycle.                          its own. The returned tag carries
                                                  the lane index.
R4   A head write is a read and a       serious   A head access uses only cycles       ``+test=head_write`` (head
     write of a single-port macro. In             without a lookup, and the top        rewrites over AXI during
     a single free slot it delays the             holds broadcasts until it is done.   multicast at one a cycle)
     next lookup, whose count misses              The walker takes {count, start}
     the top's adding cycle and frees             from the walk FIFO.
     a buffer early.
R5   A divider reset by ``rst_n``       serious   The toggle register resets open,     ``+test=resets`` (each reset
     either stops ``axi_clk`` for good            under ``axi_rst_n`` only. A          alone in mid-traffic, an
     or runs it at 850 MHz in a core              registered ``axi_phase`` marks the   access in the first cycle
     reset, and after reset no port               AXI edges (see S2 and S4).           after it)
     shows which edge is an AXI edge.
R6   A 2:1 incast onto port 12 empties  serious   Each slice raises a registered       ``+test=exhaust`` (slice 3
     slice 3's nodes in about 8,100               node-low flag with a 64-node         filled through port 12, other
     cycles. Its walker stalls,                   reserve for unicasts in flight. A    slices at full rate)
     broadcasts stop and every                    lookup reserves nodes and drops a
     admission lane blocks.                       multicast that does not fit,
                                                  counting it.
R7   One tree balanced to the slice     serious   The top's registers are balanced     not yet measured. The flat-timing
     pins clocks the top about 295 ps             to the slices' registers, with       and skew scripts come with the
     before the slices, and hold from             each slice pin a sink carrying the   clock trees.
     top to slice misses by about                 slice's insertion delay.
     267 ps.
R8   With only the fan-out table        serious   FIFOs are gated on occupancy and     not yet measured. The idle-power
     gated, the ungated clock load of             incoming valid, and boundary         script, for both levels, comes
     the top's boundary and FIFO flops            registers load through gates         with the clock trees.
     is 17 to 45% of full-load power.             driven by their valid bits.
R9   A dequeue reaches the queue        moderate  ``eg_enq_valid`` is on the east      ``+test=workload``
     state two cycles after its                   port by *t*\ +4, and the figure is   (``uc_dequeueable_cycles``)
     handshake, so a 5-cycle target               measured on that event.
     counted from it holds for any
     design.
R10  300 ps to a slice pin and 295 ps   moderate  270 ps to the slice pin and 290 ps   not yet measured. The skew and
     inside make exactly 595 ps, and              inside, 560 ps nominal and 588 ps    insertion script comes with the
     about 625 ps with the 5% late                derated.                             clock trees.
     derate.
R11  The fan-out table (about 14,800    moderate  None to the design. The locked       runs top-1 and top-2 (37,335
     cells) and the boundary registers            size of 36,000 stands, and the       and 37,123 cells), over 36,000
     and FIFOs (about 12,000) put the             sign-off size check allows 1.5       and inside the size check. A
     top near 27,000 cells against                times it.                            trial synthesis gave about
     18,000.                                                                           15,600 for the fan-out table
                                                                                       and 12,300 for the dispatch.
===  =================================  ========  ===================================  ===============================

2. Review of the interface decisions
====================================

The findings that led to the interface specification's departures from
the plan are given in the next table. Each fix is one of the decisions
listed in the specification, section 12, and all five are in the RTL.

===  =================================  ========  ===================================  ===============================
ID   Failing case                       Severity  Fix                                  Covered by
===  =================================  ========  ===================================  ===============================
S1   ECO A compares a replica's port    serious   A two-bit ``pipe_id`` input at the   ``+test=fields`` (source port
     with the source port, which is               top is registered and routed to      127 returned in multicast
     global (0 to 127). Without the               every slice beside ``slice_id``,     copies) and ``+test=resets``
     pipe number a slice cannot tell              and read in ``STATUS``.              (``pipe_id`` changed in a core
     port 5 of pipe 0 from port 5 of                                                   reset, read in ``STATUS``)
     pipe 1.
S2   ``axi_phase`` meets its 1,180 ps   serious   ``axi_phase`` comes from an          every testbench run (the AXI
     AXI budget, but settles too late             ``axi_clk`` register that is low in  master follows ``axi_phase``,
     in a 1.176 ns cycle for a                    the AXI reset and toggles on every   and the bench checks that it
     ``core_clk`` neighbour that                  ``axi_clk`` edge. It is also timed   alternates and is low in the AXI
     samples it in every cycle.                   as a 590 ps ``core_clk`` output.     reset), and run top-2 (+784 ps
                                                                                       on ``axi_clk``, +198 ps on the
                                                                                       590 ps budget)
S3   A slice out of response credit     serious   The top sends dequeues to at most    ``+test=lanes`` (eight
     must hold its responses, but it              four slices a cycle and each slice   dequeues each to slices 0 to 3
     cannot stop the dequeues that                answers exactly three cycles later,  in consecutive cycles, then one
     keep arriving, so a burst to one             so at most four responses arrive in  a cycle to slices 4 to 7) and
     slice loses responses.                       a cycle and the four lanes take      ``+test=workload``
                                                  them. There is no response credit    (``out_per_cycle``)
                                                  and no response buffer.
S4   A core reset alone resets the AXI  serious   The endpoint is reset by             ``+test=resets`` (core reset
     endpoint too, discards an                    ``axi_rst_n`` only. In a core        with a slice read and a head
     accepted access and leaves the               reset the divider keeps running,     write in flight, expecting
     AXI master waiting forever.                  no new access is accepted, and one   SLVERR)
                                                  still open when the reset reaches
                                                  the core completes with SLVERR.
S5   Software moves group 5's list and  serious   Before a replica access the top      ``+test=replica_move`` (group
     reuses its old records for                   holds broadcasts until the slice's   5 moved and its old records
     another group while a walk of                walk FIFO and walker are empty,      given to group 7 with walks
     group 5 is queued. The walk reads            and before a head access until no    queued)
     the new records and sends copies             lookup is in flight. Broadcasts
     to the other group's ports.                  resume after ``cfg_done``.
===  =================================  ========  ===================================  ===============================

3. Review of the skip report path
=================================

The plan reserved four spare outputs and four spare inputs on each
slice for the source-port change, which cannot carry a skipped
replica's 8-bit fan-out tag and a valid. Before netlist freeze the
proposed report path was reviewed in the same way. It had twelve spare
outputs and four spare inputs, a report held in the slice, and a top
that put each report on a response lane free of multicast copies. The
findings are given in the next table. T1 and T4 changed the base, and
T2 and T3 bind the change itself, because the slice's part of the path
is written only with it.

===  =================================  ========  ===================================  ===============================
ID   Failing case                       Severity  Fix                                  Covered by
===  =================================  ========  ===================================  ===============================
T1   With registers on both sides of    serious   Toggle handshake. The slice          base: no port shows it, because
     the boundary, a top that only                inverts ``spare_out[8]`` for each    the slices drive ``spare_out``
     skips the slice it granted in the            report, the top inverts              low. Its test comes with the
     previous cycle takes the same                ``spare_in[0]`` when it takes one,   change.
     report again two cycles later,               and a report waits while the two
     so one skip decrements twice and             differ, which the top reads from
     a tag is released early.                     its own register.
T2   A skipped replica takes no node,   serious   The change returns the node of each  the change's testbench run
     but the lookup reserved one for              skip to the spare count. Written
     it, so each skip shrinks the                 into the specification, section 10.
     reserve by one. A flood with the
     ingress port in slice 0 leaves
     ``uc_node_low`` high for good
     after about 930 packets.
T3   When a walk ends on a skip and     serious   The change keeps the root gate open  the change's testbench run
     nothing else is active, the                  while a report is held. Written
     slice's root clock stops and the             into the specification, section 10.
     grant is never seen. Counts then
     drop for every later pick and a
     tag is released before its
     copies.
T4   Reports sharing the four           serious   A fifth decrement port of the        base: not visible (as T1).
     decrement ports with the lanes               fan-out table, fed by the top's      The cost is in the top's cell
     take output slots whenever egress            pick, is part of the base. Built     count of run top-6.
     keeps four copies a cycle. A                 as an ECO it would exceed the 2%
     32-port flood that includes the              limit of the top's instances.
     ingress port leaves at most 3.875
     copies a cycle against 3.96.
===  =================================  ========  ===================================  ===============================

The review found no fault in the order of set and decrement (a skip is
decided at *P*\ +6 at the earliest, after the count is written), in a
tag whose replicas are all skipped, in back-to-back walks with skips,
in the boundary timing of the pick, in reset, or in the pin count,
since the path uses nine outputs and one input.

4. Review of the 900 MHz grade plan
===================================

The plan of the 900 MHz grade (specification, section 14) was reviewed
for its budgets before the grade's layouts were built. Its findings
are given in the next table, each with the run or check that covers
it. The run records are named as in ``runs/runs.rst``.

===  =================================  ========  ===================================  ===============================
ID   Failing case                       Severity  Fix                                  Covered by
===  =================================  ========  ===================================  ===============================
G1   ECO A's spare count path,          serious   The grade's base is frozen only      the ECO stages on each routed
     ``u_walker.candidate_valid`` to              when the ECO A and ECO B stages,     trial (record g900-1), the
     ``u_lookup.spare_count``, read               run on its routed trial, meet flow   grade's ``make signoff-900``
     +6.9 ps in the slice's ECO A                 timing at both levels. The stages'   and its eco sign-off runs
     stage at 1.176 ns, about -58 ps              sources are the frozen RTL and the   (record g900-3)
     at 1.111 ns. The stage can't use             ECO patches, each stage proved
     the frozen tree, and 185 of 437              equivalent to the RTL it
     instances are left for both                  implements.
     ECOs.
G2   ``spare_out`` is a static          serious   The ECO-only edge pins have a        the ECO stages' flow timing on
     crossing in the base and                     budget line of their own in the      each trial (g900-1); the early
     ``spare_in``, ``pipe_id`` and                specification (section 14.2);        sign-off of the grade's slice
     ``slice_id`` are unread there;               ``slice_id``, which the top ties     in CI; the grade's eco sign-off
     once ECO A drives them the top               to constants, takes an exception     at both levels (g900-3)
     fell from +70.1 to +52.7 ps in               in the eco revision's constraints
     the flow, about -12 ps at                    (``mqm_slice.eco.sdc``).
     1.111 ns.
G3   Estimated wires put the slices'    serious   Fixes inside one level are judged    the project's flat timing and
     clocks 10 to 32 ps late against              at placement or global route;        skew check on the grade's
     the top's mean, extraction 13 to             edge paths, the budget split and     routed layouts (g900-3)
     27 ps early; flat hold read                  clock latency only on the routed,
     -20.1 ps with edge nets split                extracted layouts of both levels,
     and +9.6 ps joined.                          aligned and with edge nets joined.
G4   Slices about 40 ps early failed    serious   The slices stay within the           the project's flat timing in
     flat hold by 27.5 ps at FF with              alignment's 8 ps of the top's mean   both modes at SS and FF on the
     skew and insertion inside their              arrival; the grade makes no          grade's layouts (g900-3)
     limits.                                      latency or useful-skew change.
G5   The kept outline holds the slice   moderate  The project's floorplan check        the floorplan check on the
     at 48%, and nothing limits the               holds the grade's routed layouts     grade's routed layouts of both
     grade's growth in cells.                     within half a point of 48%; the      revisions (g900-2, g900-3)
                                                  slice's hold repair stops at its
                                                  margin, which took 1,427 padding
                                                  buffers and 48.66% in the first
                                                  trial.
===  =================================  ========  ===================================  ===============================
