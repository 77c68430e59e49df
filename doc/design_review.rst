====================================================================
meiningen-QM design review
====================================================================

The architecture of meiningen-QM was reviewed before design work by
reviewers who had no part in it and worked only from the requirements
and the architecture plan. Each finding below is a failing case that
the reviewers worked through step by step. The plan was fixed before
the RTL was written, and the specification carries the fixes. A
second review found the five cases of section 2, whose fixes are
decisions recorded in the interface specification.

Severity is serious where the case loses or misroutes data, stops
traffic, or breaks a target, and moderate where a target or estimate
was wrong but the design still worked.

1. Review of the architecture plan
==================================

The findings on the architecture plan are given in the next table.

===  =================================  ========  ===================================  ===============================
ID   Failing case                       Severity  Fix                                  Covered by
===  =================================  ========  ===================================  ===============================
R1   The multicast payload (pointer,    serious   Descriptor bits 19:18 are reserved   testbench run to be named
     length, tag, source port, two                and carry no flags. A type bit is    (every field of every response
     flags, copy ID) and a type bit               added, and the payload is exactly    against the model, extreme
     need 56 bits, two more than the              54 bits with the source port kept.   values in every field)
     node holds.
R2   With word-aligned lists and a      serious   The head is {count[4:0],             testbench run to be named
     9-bit start, only 512 of 2,048               start[10:0]}, start in units of      (all 2,048 groups with one
     groups can hold one replica in               two records, up to 31 replicas a     replica in every slice, groups
     slice 0.                                     group in a slice.                    0 and 2,047)
R3   Responses tied to their            serious   The merge puts up to four            ``+test=workload``
     requesting lane block a lane                 responses a cycle on any free        (``out_per_cycle``), and
     whenever two lanes hit one slice             lane, and the returned tag carries   testbench run to be named (two
     (59% of cycles), so output falls             the lane index.                      lanes to one slice every cycle)
     below four a cycle.
R4   A head write is a read and a       serious   A head access uses only cycles       testbench run to be named (head
     write of a single-port macro. In             without a lookup, and the top        rewrites over AXI during
     a single free slot it delays the             holds broadcasts until it is done.   multicast at one a cycle,
     next lookup, whose count misses              The walker takes {count, start}      checking every count and
     the top's adding cycle and frees             from the walk FIFO.                  release)
     a buffer early.
R5   A divider reset by ``rst_n``       serious   The toggle register resets open,     testbench run to be named (each
     either stops ``axi_clk`` for good            under ``axi_rst_n`` only. A          reset alone in mid-traffic, an
     or runs it at 850 MHz in a core              registered ``axi_phase`` marks the   access in the first cycle after
     reset, and after reset no port               AXI edges (see S2 and S4).           it, the AXI master following
     shows which edge is an AXI edge.                                                  ``axi_phase``)
R6   A 2:1 incast onto port 12 empties  serious   Each slice raises a registered       testbench run to be named (one
     slice 3's nodes in about 8,100               node-low flag with a 64-node         slice filled through one port,
     cycles. Its walker stalls,                   reserve for unicasts in flight. A    other slices at full rate)
     broadcasts stop and every                    lookup reserves nodes and drops a
     admission lane blocks.                       multicast that does not fit,
                                                  counting it.
R7   One tree balanced to the slice     serious   The top's registers are balanced     flat-timing and skew scripts,
     pins clocks the top about 295 ps             to the slices' registers, with       first full pass
     before the slices, and hold from             each slice pin a sink carrying the
     top to slice misses by about                 slice's insertion delay.
     267 ps.
R8   With only the fan-out table        serious   FIFOs and buffers are gated on       idle-power script, both levels,
     gated, the ungated clock load of             occupancy and incoming valid, and    both revisions
     the top's boundary and FIFO flops            boundary registers load through
     is 17 to 45% of full-load power.             gates driven by their valid bits.
R9   A dequeue reaches the queue        moderate  ``eg_enq_valid`` is on the east      ``+test=workload``
     state two cycles after its                   port by *t*\ +4, and the figure is   (``uc_dequeueable_cycles``)
     handshake, so a 5-cycle target               measured on that event.
     counted from it holds for any
     design.
R10  300 ps to a slice pin and 295 ps   moderate  270 ps to the slice pin and 290 ps   skew and insertion script
     inside make exactly 595 ps, and              inside, 560 ps nominal and 588 ps
     about 625 ps with the 5% late                derated.
     derate.
R11  The fan-out table (about 14,800    moderate  None to the design. The first        cell count of the first
     cells) and the boundary registers            synthesis sets the planned size,     synthesis, in the run table
     and FIFOs (about 12,000) put the             and the locked ceiling of 36,000
     top near 27,000 cells against                stands.
     18,000.
===  =================================  ========  ===================================  ===============================

2. Review of the interface decisions
====================================

The findings that led to the interface specification's departures from
the plan are given in the next table. Each fix is one of the decisions
listed in the specification, section 12.

===  =================================  ========  ===================================  ===============================
ID   Failing case                       Severity  Fix                                  Covered by
===  =================================  ========  ===================================  ===============================
S1   ECO A compares a replica's port    serious   A two-bit ``pipe_id`` input at the   testbench run to be named
     with the source port, which is               top is registered and routed to      (source port returned in
     global (0 to 127). Without the               every slice beside ``slice_id``,     multicast copies, ``pipe_id``
     pipe number a slice cannot tell              and read in ``STATUS``.              in ``STATUS``)
     port 5 of pipe 0 from port 5 of
     pipe 1.
S2   ``axi_phase`` meets its 1,180 ps   serious   ``axi_phase`` comes from a           every testbench run (the AXI
     AXI budget, but settles too late             ``core_clk`` register, high in       master follows ``axi_phase``),
     in a 1.176 ns cycle for a                    exactly the cycles that end on an    and the port budgets at
     ``core_clk`` neighbour that                  ``axi_clk`` edge, and is also        sign-off
     samples it in every cycle.                   timed as a ``core_clk`` output.
S3   A slice out of response credit     serious   The top reserves a response buffer   testbench run to be named
     must hold its responses, but it              entry before it sends each           (eight dequeues each to slices
     cannot stop the dequeues that                dequeue, the slice accepts every     0 to 3 in consecutive cycles,
     keep arriving, so a burst to one             dequeue, and there is no response    then one a cycle to slices 4 to
     slice loses responses.                       credit.                              7)
S4   A core reset alone resets the AXI  serious   The endpoint is reset by             testbench run to be named (core
     endpoint too, discards an                    ``axi_rst_n`` only. In a core        reset alone with an AXI read
     accepted access and leaves the               reset the divider keeps running,     accepted, expecting SLVERR)
     AXI master waiting forever.                  no new access is accepted, and an
                                                  accepted one completes with SLVERR.
S5   Software moves group 5's list and  serious   Before a replica access the top      testbench run to be named
     reuses its old records for                   holds broadcasts until the slice's   (group 5 moved and its old
     another group while a walk of                walk FIFO and walker are empty,      records rewritten with walks
     group 5 is queued. The walk reads            and before a head access until no    queued, no copy to the other
     the new records and sends copies             lookup is in flight. Broadcasts      group's ports)
     to the other group's ports.                  resume after ``cfg_done``.
===  =================================  ========  ===================================  ===============================
