====================================================================
meiningen-QM specification
====================================================================

meiningen-QM is the queue manager of one pipe of a switch's traffic
manager. The chip has four pipes of 32 ports of 100G, and each port has
eight classes, so one pipe holds 256 queues. Every packet is stored once
in the shared buffer, and the block queues 64-bit descriptors that point
into it. It takes four descriptors a cycle from buffer admission,
appends each unicast to the queue of its port and class, and replicates
each multicast into the queues that its group names. The egress
scheduler dequeues four descriptors a cycle. For each multicast packet
the block counts the copies still queued and releases the buffer when
the count reaches zero.

The block runs at 850 MHz in ASAP7 and is built in two levels. The top
``mqm_top`` holds admission, dispatch, the fan-out table, the dequeue
route, the response merge, the AXI4-Lite endpoint and the clock divider.
The slice ``mqm_slice`` is hardened once and placed eight times as
``u_slice0`` to ``u_slice7``. Slice *s* owns ports 4\ *s* to 4\ *s*\ +3,
which are queues 32\ *s* to 32\ *s*\ +31 of the pipe. It keeps their
queue state in flops, and their nodes, the group heads and the replica
lists in 11 SRAM macros (88 in all).

The ports, registers, cycle timing and conflict outcomes of both levels
are given in the interface specification, which governs where the two
documents differ.

1. Design
=========

1.1 Names
---------

The names in the next table are fixed. Constraints, limits, scripts
and reports use them.

=====================  ==========================================================
Item                   Name
=====================  ==========================================================
Levels                 ``mqm_top``, ``mqm_slice``
Slice instances        ``u_slice0`` to ``u_slice3`` in the upper row and
                       ``u_slice4`` to ``u_slice7`` in the lower row, west to east
Clocks                 ``core_clk`` on port ``clk``, ``axi_clk`` from the divider,
                       ``scan_clk`` on port ``clk`` in the shift mode
Modes                  ``func``, ``shift``
Top port prefixes      ``adm_`` west, ``eg_`` east, ``rel_`` south, ``axi_``
                       north, ``scan_`` and ``test_mode`` for test
Sizing parameter       ``NODES``, nodes per slice
=====================  ==========================================================

1.2 Data flow
-------------

Admission delivers four descriptors a cycle on valid/ready lanes at the
west end of the top. A unicast goes to the slice that owns its port
through a per-slice FIFO, one a cycle into each slice. A multicast is
broadcast to all eight slices at once, at most one a cycle. Each slice
looks up the group's head, reports how many replicas it accepted, and
walks the group's replica list, appending one node a cycle to the
target queues. The top sets the packet's fan-out count from the sum of
the eight reports.

Egress sends four dequeue requests a cycle at the east end. The top
queues each for its slice and sends requests to at most four slices in
a cycle. Each slice answers from the head of the queue exactly three
cycles later, so no more than four responses reach the top in one
cycle, and the merge puts each on one of the four response lanes. The
returned tag carries the requesting lane. Each multicast copy returned
decrements its packet's count, and a count at zero is released on the
south edge.

1.3 Size
--------

The sizes of both levels are given in the next table. The estimates
are those of the requirements, with the design review's upper figure
for the top. The planned size is the ``cells`` setting of the locked
limits, twice the requirements' estimate, and the sign-off size check
allows 1.5 times the planned size. Measured figures are synthesized
cells from the runs named, as recorded in the run table.

=============  ===================  ========  ==========  =====================
Level          Estimate             Planned   Size check  Measured (run)
=============  ===================  ========  ==========  =====================
``mqm_slice``  24,000               48,000    72,000      15,512 (slice-4)
                                                          15,308 (slice-5)
``mqm_top``    18,000 to 27,000     36,000    54,000      37,335 (top-1)
               of its own logic                           37,123 (top-2)
=============  ===================  ========  ==========  =====================

The slice is well under its estimate with ``NODES`` at 1,024. ``NODES``
cannot go higher with these macros (section 3), so it stays at 1,024,
the largest value that the kit allows and the nearest to the estimate.
The slice outline was set from the placed cell area instead (section
5.1). Placed, the slice holds about 20,000 instances (20,035 in
slice-5), taps and buffers included.

The top's own logic is 1,123 cells over the planned 36,000 and inside
the size check. A trial synthesis of each unit alone, with only a
clock constraint, gave about 15,600 cells for the fan-out table and
about 12,300 for the dispatch. These two units alone exceed the
review's estimate of 27,000 for the whole top.

1.3.1 Size by unit
~~~~~~~~~~~~~~~~~~

The cells of each unit are counted in a second synthesis of each level,
in which every module is built in its place with the timing of the
whole design and no logic crosses a module border. It reads the same
libraries, excluded cells and flow constraints as the flow's own
synthesis. The clock divider and the clock gates of the top are
flattened, since the top's constraints define ``axi_clk`` on the
divider's gate by its flat name. The figures are those of the frozen
RTL (d0d957b), with the slices read through their provisional views,
and come from ``make size-by-unit``.
A unit's cells include its registers and clock gates.

The top's units are given in the next table. ``mqm_top`` itself holds
no registers, so every boundary and pipeline register is counted in
the unit that declares it.

=======================================  ======  =========  ===========
Unit                                     Cells   Registers  Clock gates
=======================================  ======  =========  ===========
Fan-out table (``mqm_fanout_table``)     15,749  2,736      20
Release encoders (``mqm_first_one``, 2)  787     0          0
Unicast FIFOs (8 of 4 x 52 bits)         7,840   1,768      40
Request FIFOs (8 of 16 x 11 bits)        4,807   1,512      136
Multicast FIFO (8 x 61 bits)             1,370   501        9
Dispatch, without its FIFOs              2,966   1,228      15
Response merge                           2,186   796        12
Admission                                1,304   283        4
Dequeue route, without its FIFOs         651     155        12
Configuration core                       530     146        2
AXI endpoint                             410     118        0
Skip pick                                183     20         1
Enqueue events                           161     48         8
Reset control, with its synchronizers    43      20         0
Clock divider                            4       3          1
``mqm_top`` itself                       14      0          0
Total                                    39,005  9,334      260
Flat synthesis                           38,997  9,330      260
=======================================  ======  =========  ===========

The three kinds of FIFO are instances of ``mqm_lane_fifo``. The eight
``mqm_slice`` instances come on top of these figures. The units add up
to 8 cells and 4 registers more than the flat synthesis. The four
registers are the two low address bits of the AXI endpoint's read and
write addresses, which the configuration core never reads. The flat
synthesis removes them, but at a kept border they drive a port. Both
syntheses read the provisional slice views. With the eight slice
instances the flat synthesis reports 39,005 cells, 317 below the
39,322 of top-12, whose synthesis read the routed slice's views. The
synthesis of the clean sign-off run (record signoff-1), on slice-12's
views and the constraints of ``c80cf4a``, gives 39,193.

The slice's modules are given in the next table. The ``mqm_clock_gate``
instances (70) are counted in the modules that hold them, and
``mqm_sync`` is not used in the slice.

=============================================  ======  =========  ===========
Module                                         Cells   Registers  Clock gates
=============================================  ======  =========  ===========
Free list (``mqm_free_list``)                  6,033   1,195      17
Queue state (``mqm_queue_state``)              4,116   960        32
Walk FIFO (``mqm_walk_fifo``)                  1,927   538        8
Walker (``mqm_walker``)                        1,686   452        5
Configuration (``mqm_config``)                 793     78         0
``mqm_slice`` itself                           577     210        5
Multicast lookup (``mqm_lookup``)              356     76         1
Node memory (``mqm_node_memory``)              306     3          0
Dequeue (``mqm_dequeue``)                      285     90         2
Append (``mqm_append``)                        124     12         0
Total of standard cells                        16,203  3,614      70
Flat synthesis                                 15,427  3,614      70
``fakeregfile_128x64`` in ``mqm_node_bank``    8       -          -
``fakeram_256x128`` in ``mqm_head_ram``        1       -          -
``fakeram_256x64`` in ``mqm_replica_ram``      2       -          -
=============================================  ======  =========  ===========

The slice's modules add up to 776 cells (5.0%) more than the flat
synthesis, with the same registers and 0.1% more area. Registers are
flip-flops with an inverted output, and a value that leaves a kept
module needs an inverter inside it, so the kept synthesis has 833 more
inverters. The slice's figures are therefore up to 5% high, almost all
of it in the smallest cell.

The requirements' estimate of 18,000 cells for the top, and the
review's 27,000, counted about 14,800 cells for the fan-out table and
about 12,000 for the boundary registers and FIFOs. The table shows
where the RTL's parameters go beyond that. The fan-out table holds 256
entries of an 8-bit count, a counted flag and a pending bit (2,560
registers). Each entry subtracts up to five decrements a cycle, one
from each of the four copy lanes and one from the skip report. With
the table's tag decoders this takes about 51 cells an entry beside the
registers. With its two
256-bit release encoders the table comes to 16,536 cells. The 17 lane
FIFOs hold 3,781 registers, and each bank is written through a
four-way compaction mux and read through a mux as deep as the FIFO, so
the FIFOs come to 14,017 cells on their own. The dispatch, response
merge, admission and dequeue route add 7,107 cells around 2,462
boundary and pipeline registers, among them the two 256-bit skid rows,
the slices' 66-bit response registers and the four 64-bit output
lanes, which the estimate left out. The control units and ``mqm_top``
itself add 1,345 cells.

The top's own logic is therefore about 39,000 cells by the design's
parameters, and no synthesis setting brings it near 18,000. The
planned size of the locked limits stays at 36,000, twice the
requirements' estimate, and the measured size lies 8% above it and
inside the size check of 54,000. Planned from this table, the top
would be 40,000 cells. Nothing is padded or cut, since every unit
above carries function that the interface specification asks for.

The slice stays under its estimate of 24,000 with ``NODES`` at 1,024.
Its largest modules are the free list, whose 1,024-node bitmap is held
in flip-flops, and the queue state, which keeps a 10-bit head, tail
and depth for each of its 32 queues in flip-flops (960 registers).

2. Units and pipeline
=====================

2.1 Slice units
---------------

The slice contains the units in the next table. The dequeue stage, the
append stage and the free list form the critical loops.

=================  ========================================================================
Unit               Function
=================  ========================================================================
Node memory        eight two-port 128x64 banks behind ``mqm_node_bank``, bank =
                   pointer[2:0], row = pointer[9:3]
Queue state        head, tail and depth of 32 queues in flops, each queue keeping one
                   empty tail node
Append             one append a cycle, unicast first, replicas otherwise
Free list          ``NODES``-bit bitmap in flops, pipelined search into a small pool of
                   free pointers, one allocation and one free a cycle
Dequeue            queue select with head forwarding, bank read, 8:1 read mux
Multicast lookup   head read at a fixed latency, node reservation, count report, walk
                   FIFO push
Walker             replica word reads, one replica append a cycle, prefetch of the next
                   walk's first word
Configuration      head and replica memory access, slice registers, head memory clear
                   after reset
=================  ========================================================================

2.2 Top units
-------------

The top contains the units in the next table.

=================  ========================================================================
Unit               Function
=================  ========================================================================
Admission          four input lanes, classification on bit 63, fan-out tag check
Dispatch           two skid rows of one admission cycle each, eight per-slice unicast
                   FIFOs of four entries taking up to four writes a cycle in lane order,
                   one multicast FIFO of eight entries, one broadcast a cycle
Fan-out table      256 counts and pending bits in flops, set from the eight ``cnt_``
                   reports, decremented by multicast responses, round-robin release
Dequeue route      four lanes into eight per-slice request FIFOs of 16 entries, lane index
                   appended to the egress tag, round-robin issue to at most four slices
                   a cycle
Response merge     one boundary register a slice, each response placed on the lane
                   numbered by the responses of lower slices, descriptor rebuilt
Configuration      AXI4-Lite endpoint on ``axi_clk``, one ``cfg_`` request at a time to a
                   slice, top registers
Clock and reset    reset synchronizers, clock divider, reset distribution
=================  ========================================================================

The dequeue route and the response merge follow the arbiter that
appends its requester's index to the transaction tag, from the uncore
change "new tilelink arbiter types, reduced release xact trackers". A
response then routes back to its lane without a lookup.

2.3 Unicast path
----------------

A unicast must be dequeueable within five cycles of its admission
handshake. The scheduler learns of the node from the enqueue event, so
the figure is the event's cycle on the east port plus one. The stages
of a unicast accepted in cycle *t* without contention are given in the
next table.

=====  ======  =================================================================
Cycle  Level   Step
=====  ======  =================================================================
t      top     handshake on lane *i*, input register loaded
t+1    top     classified, skid rows and the slice's FIFO bypassed, ``uc_``
               register loaded
t+2    slice   on the ``uc_`` pins, unicast input register and ``enq_`` register
               loaded from the pins
t+3    slice   ``enq_valid`` on the pins, node appended at the end of the cycle
t+3    top     ``eg_enq`` register loaded from the slice's ``enq_`` pins
t+4    top     ``eg_enq_valid`` on the east port
t+5    egress  a scheduler that registered the event dequeues
=====  ======  =================================================================

The figure is therefore 4 + 1 = 5 cycles. It depends on the slice
loading its event register straight from the ``uc_`` pins. That is
possible because unicast appends have priority over replica appends, so
a registered unicast is always appended in the next cycle and its event
needs no arbitration. A replica's event waits in a one-entry buffer
while unicast events occupy the register.

A dequeue accepted in the event's cycle reaches the queue select in
*t*\ +7, four cycles after the append.

2.4 Dequeue path
----------------

A dequeue must be answered within seven cycles. The stages of a request
accepted in cycle *t* without contention are given in the next table.

=====  ======  =================================================================
Cycle  Level   Step
=====  ======  =================================================================
t      top     handshake on lane *i*, input register loaded
t+1    top     written to its slice's request FIFO (bypassed when empty), the
               slice chosen among at most four this cycle, ``deq_`` register
               loaded
t+2    slice   on the ``deq_`` pins, input register loaded
t+3    slice   queue head selected with forwarding, empty decided, bank and row
               captured by the node memory
t+4    slice   node read data through the 8:1 bank mux, ``rsp_`` register loaded,
               head updated from the next pointer
t+5    slice   ``rsp_`` on the pins
t+5    top     boundary register loaded from the ``rsp_`` pins
t+6    top     placed on a lane, ``eg_rsp`` register loaded
t+7    top     ``eg_rsp_valid`` on the east port
=====  ======  =================================================================

The slice accepts a dequeue in every cycle and answers each exactly
three cycles after it is on the ``deq_`` pins. The route sends
requests to at most four slices in a cycle. Each FIFO head counts the
ready heads ahead of it in round-robin order and is sent when fewer
than four are ahead, and the pointer then moves past the fourth slice
sent, so a slice left out in one cycle is among the first in the next.
Because every slice has the same fixed latency, the responses of one
cycle are exactly the requests sent three cycles before, never more
than four, and the four ``eg_rsp`` lanes always take them. The top
therefore has no response buffers and the slice needs no response
credit. This rests on the slice's fixed three-cycle latency, and a
slice change that made the latency vary would need both again.

A request FIFO holds 16 entries. ``eg_deq_ready`` falls when any FIFO
lacks room for two more cycles of four requests, because the ready is
registered.

A dequeue of an empty queue is decided from the depth in cycle *t*\ +3.
Nothing is read or freed, and the response carries ``rsp_empty``.

2.5 One-cycle loops
-------------------

Two loops in the slice close in one cycle.

A queue dequeued in consecutive cycles takes its next head from the
node read of the previous dequeue. The read data arrives in the cycle
of the second queue select, so the next pointer passes the 8:1 bank
mux and a forwarding mux straight into the bank address and read
enables. This is the only path that leaves a macro and enters a macro
in one cycle. It closes because everything else on it is known early.
The bank select of the mux and the forwarding select come from
registered queue numbers and pointers, and the macro timing is 218 ps
from the clock to the read data and 50 ps of address setup, or 349 ps
and 80 ps with the late derate of section 3. Of the 1,141 ps left
after the setup uncertainty, about 710 ps remain for about ten gate
levels and the wires between banks, which is why the banks stand
around the read mux.

Consecutive appends to one queue reuse the tail. An append writes the
node named by the queue's tail with the next pointer of a newly
allocated node, and that node becomes the tail at the end of the cycle.
The tail, depth and allocated pointer are in flops, so an append in the
next cycle to the same queue takes the new tail with no macro on the
path.

A read never meets a write on one address. A dequeue reads the head
only when the depth is not zero, and an append writes only the empty
tail node, which is never the head of a non-empty queue. A freed node
returns to the free list no earlier than the end of the cycle in which
its read data is taken. The project's macro models give an unknown word
for a read and a write of one address in one cycle, so the testbench
would show a breach of this rule.

2.6 Multicast lookup and walker
-------------------------------

The top broadcasts a multicast only while every slice holds a walk
credit and no configuration hold is on. Each slice starts with eight
credits, the depth of its walk FIFO. The stages of a lookup, counted
from the cycle *P* in which ``mc_valid`` is on the slice's pins, are
given in the next table.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
P      on the ``mc_`` pins, input register loaded
P+1    head word ``group[10:3]`` captured by the head memory
P+2    head selected by ``group[2:0]``, accept or drop decided, ``cnt_`` register
       loaded, walk FIFO entry pushed or credit returned
P+3    ``cnt_count`` on the pins
=====  ========================================================================

The lookup accepts a multicast only when all its replicas fit above the
node reserve of section 2.8, and then adds the count to the reserved
nodes. Otherwise it drops every replica in the slice, reports zero and
counts the drop. The fan-out count therefore always equals the copies
queued. Because every lookup takes exactly this latency, the top adds
the eight reports in a fixed cycle after the broadcast.

The walker takes {count, start, class, payload} from the walk FIFO and
never reads the head memory. Record *r* of a list is byte ``r[2:0]`` of
word ``r[10:3]`` of replica memory ``r[11]``, and the list of a group
starts at record 2 x start. The walker reads one word a cycle by
incrementing the address, into a buffer of three words, and appends
one replica a cycle to local queue {port, class}. Words of the next
walk are read while the current one finishes, to keep the append rate
across walk boundaries. The first word of a walk pushed in *P*\ +2 is
read in *P*\ +3, and its first replica is appended in *P*\ +6 at the
earliest. The source port travels in the walk FIFO entry and the node
payload.

2.7 Fan-out count
-----------------

A count is 8 bits, since eight slices report at most 31 replicas each
(248). It is set from the sum of the eight registered reports, and each
multicast copy that the merge puts on ``eg_rsp`` decrements it. Up to
four copies of one tag can return in one cycle. A count that is zero
after being set makes the tag ready for release, and a round-robin scan
issues at most one release a cycle.

A decrement cannot precede the set. The top registers the reports at
the end of *P*\ +3 and writes the count at the end of *P*\ +5. A dequeue
that finds the first replica (appended in *P*\ +6) is selected in
*P*\ +7 at the earliest, its response is on ``eg_rsp`` in *P*\ +11, and
the decrement lands at the end of *P*\ +12.

2.8 Free list and node reserve
------------------------------

After reset, queue *q* owns node *q* as its empty tail node and nodes
32 to ``NODES``\ -1 are free. A slice raises ``uc_node_low`` when its
free nodes less the nodes reserved for accepted multicasts fall below
64. The flag reaches ``adm_node_low`` through two registers (the
slice's output register and the top's port register), and admission
may still send in the cycle in which it sees the flag. A unicast that
is already past admission cannot be stopped, so the reserve of 64 nodes
must cover every unicast that can arrive after the flag is computed.

The flag is computed in cycle *c* from the count that includes every
append up to *c*\ -1. A unicast append takes one node a cycle, and a
multicast is accepted only if at least 64 nodes remain, so the first
cycle with the flag high still has 63 available nodes. The unicasts
that can still need a node are given in the next table.

===========================================================  ===========
Where the unicast is                                          At most
===========================================================  ===========
slice's unicast input register, appended in cycle *c*         1
top's ``uc_`` register                                        1
top's unicast FIFO for the slice                              4
top's two skid rows                                           8
top's input register                                          4
accepted in cycles *c* to *c*\ +2, before admission reacts    12
total                                                         30
===========================================================  ===========

At most 30 unicasts can still arrive, so 33 nodes of the reserve are
left over. The sum is an upper bound, since ``adm_ready`` also stops
admission when the skid rows fill. A deeper FIFO or more skid rows
must be checked against the 63 available nodes.

A unicast that still finds no free node is dropped and counted in
``UC_DROPS``. That happens only when admission ignores the flag.

2.9 Configuration
-----------------

The AXI4-Lite endpoint runs on ``axi_clk``, which shares its rising
edges with ``core_clk``. Every value that crosses between the two is
held for a whole ``axi_clk`` cycle, so the transfer is synchronous and
needs no synchronizer. The core side sends one ``cfg_`` request at a
time to the addressed slice and waits for ``cfg_done``.

A group head is 16 bits of a 128-bit word in a single-port macro
without a write mask. A head write is therefore a read and a write, and
it uses the head memory only in cycles without a lookup. A replica
access waits until the slice's walk FIFO is empty and its walker is
idle. For both kinds the top holds multicast broadcasts from the
request until ``cfg_done``. A lookup keeps its fixed latency, and a
walk never reads records that were rewritten after its broadcast.

After every core reset each slice clears its 256 head words, and
``cfg_ready`` stays low until that is done.

3. Memories
===========

Each slice holds the macros in the next table, 11 a slice and 88 in
all. Sizes are from the kit's LEF views.

================  ==============  =========================  =====  ============
Use               Words x bits    Macro                      Count  Size (um)
================  ==============  =========================  =====  ============
Nodes             128 x 64, 1R1W  ``fakeregfile_128x64``     8      8.36 x 33.6
Group heads       256 x 128       ``fakeram_256x128``        1      16.72 x 84.0
Replica records   256 x 64        ``fakeram_256x64``         2      16.72 x 42.0
================  ==============  =========================  =====  ============

The kit's fakeram macros have a typical timing view only (0.70 V,
25 C). Their delays are scaled to the slow and fast corners as the kit
scales its own cells. Over every delay table point of the kit's
SRAM-threshold cells, the median delay is 1.517 times the typical one
at SS (0.63 V, 100 C) and 0.701 times at FF (0.77 V, 0 C). With the
standard cells' flat derates of 1.05 late and 0.95 early on top, the
macros take 1.60 late and 0.66 early on their delays in both modes, at
both corners and in the flat timing (``scripts/memory_derate.py``
derives them). Their setup checks take the late derate too. Their hold
checks keep the typical 50 ps, which lies between the fast corner's
35 ps and the slow corner's 80 ps by the same scaling. Every timing,
power or hold figure that rests on the macros is an estimate. All macro pins are on
the left edge on M4, and a macro blocks M1 to M4 only.

The kit's simulation model of ``fakeregfile_128x64`` has single-port
pins and ORs a write into the old data. The project uses its own models
of all three macros, with the LEF's pins. A write replaces the word,
and reads have one cycle of latency.

``NODES`` sets the bitmap and the bank depth used, and is 1,024. The
requirements accept 768 to 1,536, but eight 128-deep banks hold at most
1,024 nodes, so 1,024 is the largest value in this kit and the pointer
stays 10 bits wide.

4. Clocks, resets and modes
===========================

The port-level behaviour of the clocks, resets and modes is given in
the interface specification, section 3. This section describes their
structure.

4.1 Clocks
----------

``core_clk`` enters on ``clk``. The divider is a toggle register
(``div_open``) and a clock gate (``mqm_clock_gate``) on ``clk``, and the
gate's output is ``axi_clk``. The gate passes the pulse at the end of
every cycle in which ``div_open`` is high, which is every second pulse.
Both clocks share their rising edges, and paths between them are timed
as synchronous. The generated clock is declared on the gate's output
pin, not on the register.

``axi_phase`` is a register on ``axi_clk``. It is low during the AXI
reset and toggles on every ``axi_clk`` rising edge after it, so a
neighbour on ``core_clk`` sees it change after exactly the edges that
are ``axi_clk`` edges. Because it changes only on those edges, it meets
the AXI output budget and a ``core_clk`` output budget of 590 ps at
once (+784 ps and +198 ps in top-2). The core logic takes the phase
from a separate ``core_clk`` register (``axi_edge``) with the same next
state as ``div_open``, which keeps the gate's enable lightly loaded.

4.2 Resets
----------

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins. Each passes
through a two-stage synchronizer (``mqm_sync``) on the ungated ``clk``.
Every register uses a synchronous reset, because the kit's scan flops
have no asynchronous reset. The synchronized core reset passes one more
register and then reaches the units and the eight slices through
registered copies, so the reset nets are timed as ordinary data. The
ready logic takes the reset from the extra register, two cycles before
the copies act, so that no port accepts a transfer into logic that is
entering reset.

``axi_rst_n`` alone resets the AXI endpoint and the divider. It holds
``div_open`` at 1, so ``axi_clk`` passes every pulse, and holds
``axi_phase`` low. The core reset leaves the endpoint and the divider
running. How the endpoint answers accesses across a core reset is
given in the interface specification, section 3.2.

4.3 Modes
---------

In the ``func`` mode ``test_mode`` and ``scan_en`` are low. In the
``shift`` mode ``test_mode`` opens every clock gate and the divider, and
all registers shift on ``scan_clk`` at 100 MHz.

The clock gates only save power. With ``test_mode`` high and
``scan_en`` low every gate is open and the core does what it does in
the ``func`` mode, except that ``axi_clk`` runs at the core rate.
Every register that keeps a value across cycles therefore loads only
with an enable of its own, and the core takes the endpoint's requests
in every cycle.

5. Floorplan
============

5.1 Slice outline
-----------------

The slice is a rectangle of 1:1.8, taller than wide, at 48%
utilization (standard cells and macros over the core). Its pins are on
the south edge on M5, and its supply pins on M6. It routes on M1 to M6.

The macro area is

- node banks, 8 x 8.36 x 33.6 = 2,247 um²
- head memory, 16.72 x 84 = 1,404 um²
- replica memories, 2 x 16.72 x 42 = 1,404 um²

which is 5,056 um² in all. The first outline assumed 24,000 cells of
0.134 um² on average (3,216 um²), which is what the kit's standard-cell
LEF gives when about one cell in seven is a scan flop (``SDFHx1``,
0.365 um²) and the rest average 0.095 um². The core then needed
(3,216 + 5,056) / 0.48 = 17,234 um², and the first die was
98.28 x 176.58 um.

The outline was set again from the routed slice at RTL freeze
(slice-10), whose standard cells and taps took 2,913 um². The core is
sized for 48% from these areas, (2,913 + 5,056) / 0.48 = 16,602 um², at
a height of 1.80 times the width. Rounded to the placement grid it is
95.58 x 173.61 um (1,770 sites by 643 rows), and with a core margin of
1.08 um the die is 97.74 x 175.77 um (17,180 um²). The routed slice
fills 48.0% of the core by this count (slice-11). The macro script
takes every position from the core and the macro sizes, so the outline
is set in one place. It moves a macro whose pins face west by whole
sites until its pin edge lies within a quarter pitch of an M5 track,
because a node bank whose pin edge fell midway between two tracks left
the router some 500 faults at its pins.

The routed slice is shown below.

.. image:: slice_layout.png
   :height: 360
   :alt: The routed slice, node banks in two rows of mirrored pairs

5.2 Slice placement
-------------------

The dequeue, append, queue-state and free-list logic sits near the
pins. The eight node banks stand just north of it in a block of two by
two mirrored pairs that spans the core width. In each pair the west
bank is flipped (MY), so the two banks face each other across a channel
that holds the first stage of the read mux, and the rest of the mux
sits between the pairs. The head memory stands in the north-west
corner and the replica memories are stacked in the north-east corner,
with the walker between them. The head memory is flipped (MY) so that
its pins face east.

Each macro input needs about 50 ps of hold at every corner. Room for
about five hold buffers an input is kept in front of the macro pins.

5.3 Top outline
---------------

The top places the eight slices in two rows of four around a spine.
The upper row is placed in R0 and the lower row in MX, so every slice's
pins face the spine. Channels between slices hold no standard cells.
The top routes on M1 to M7.

The floorplan script derives the outline from the slice's abstract.
The settings are a 12 um channel, a 48 um spine, a 5.4 um strip of
rows along the north edge and a 6 um edge margin, each rounded to the
grids as follows.

- The core width is four slices and three channels,
  4 x 97.74 + 3 x 12 = 426.96 um, plus one site for the slices' snap to
  the pin tracks, rounded up to the site grid: 427.032 um.
- The spine is 48 um rounded up to whole rows of 0.27 um, 48.06 um,
  and the north strip is 20 rows, 5.40 um. The core height is
  2 x 175.77 + 48.06 + 5.40 = 405.00 um.
- The margins are 6.048 um at the sides and 6.21 um at the top and
  bottom, which gives a die of 439.128 x 417.42 um.
- The columns step by the slice width plus the channel, rounded down
  to the M5 pitch of 0.048 um, so every slice pin stays on the top's
  tracks. The step is 109.728 um and each channel is 11.988 um.

The slice origins are given in the next table, with *k* the column, 0
to 3 from west to east.

=====================  =====  ===========  ============================
Instances              Row    Orientation  Lower-left corner x, y (um)
=====================  =====  ===========  ============================
``u_slice0`` to ``3``  upper  R0           6.048 + 109.728 k, 230.04
``u_slice4`` to ``7``  lower  MX           6.048 + 109.728 k, 6.21
=====================  =====  ===========  ============================

The north strip runs from y = 405.81 to 411.21 um, above the upper
slices. It holds the buffers of the north ports (AXI4-Lite and scan),
each beside its pin: in top-35, without it, an AXI input reached its
buffer in the spine over about 180 um of M7 driven from outside the
block, and sign-off read 0.352 ns of slew at that buffer against a
limit of 0.32 ns. A placement blockage keeps the strip free during
global placement (in a run without it the placer took 4,474 cells
there, 779 of them flops, and the tree stretched to reach them), and
comes off once the port buffers stand in it. The rows' 2 um halo above
the slices leaves twelve rows, and one pair of M6 straps crosses the
strip to join its rails to the M7 straps.

The spine runs from y = 181.98 to 230.04 um. Its width is set by its
wires, not its cells. The slices block M1 to M6, so every east-west bus
runs inside the spine on M2, M4 and M6. Near the east end, the
responses of the six slices in the western columns (67 bits each), the
four admission lanes (65 bits each), the broadcast (62 bits), the four
dequeue lanes (13 bits each), the enqueue events and the configuration
bus run side by side, about 900 wires. In 48 um, M4 and M6 give 1,000
and 750 tracks, so these buses were planned to take a little over half
of them. The spine holds 20,500 um², and the top's cells (8,034 um²
in top-33) fill about 40% of it, so the spine is sized by its wires:
sized by its cells at the slice's 48%, it would be some 40 um tall and
its buses would not fit.

Admission enters at the spine's west end and egress at its east end.
The dispatch and request FIFOs, the response boundary registers, the
fan-out table and the configuration logic are placed in the spine. The
north ports' wires reach the spine on M7 over the slices from their
buffers in the north strip, the south ports' wires from the spine's
output buffers, and the channels stay empty. The dispatch's unicast FIFOs and the fan-out
table each pack several thousand cells into about 40 um of the spine.
The placer swells the cells there until the wires' demand is 60% of
the tracks around them, and global routing keeps a tenth of M4 and M6
and a fifth of M2 in reserve. The final global route then has no
overflow in top-33, 2 overflowing edges in top-35, whose five restored
port buffers changed a few routes, and none in top-37. A taller spine of 54 um
routed worse, since the buses grew longer (run record top-15).

5.4 Slice boundary budget
-------------------------

Every slice port other than ``rst_n`` and ``spare_out`` is registered
on both sides of the boundary, so each crossing is a single-cycle path
from a register in one level to a register in the other. The usable cycle is the
1,176 ps period less 35 ps of setup uncertainty, 1,141 ps. The slice
keeps 361 ps of it for its port register and the route to its pin,
and its constraints give the other 780 ps to the top as an input or
output delay at every pin. The slice's share was 300 ps in the first
placements, where the configuration read-data outputs were its worst
paths (+51 ps in slice-3).

The top's longest routes across the boundary, from the ``enq_`` pins of
the west column to the east port registers, are about 400 um. Buffered
M5 at the slow corner takes about 52 ps per 100 um, so such a route
needs about 220 ps with the derate. That leaves the top's 780 ps
ample room for its register and the logic in front of it.

The skip reports on ``spare_out`` are registered in the slice only.
The top's round-robin pick of section 10 decodes them in the arrival
cycle, a route of at most about 210 um and some ten gate levels
inside its 780 ps.

The slice's ``rst_n`` is the other exception. The slice uses it
unregistered as the synchronous reset of every register, so its
fan-out tree needs most of the cycle. The top drives each slice's
reset from its own registered copy, which must be placed beside the
slice's pin, and the slice's constraints give the pin an input delay of
300 ps. That leaves 841 ps for the reset tree inside the slice.

6. Power grid and IR drop
=========================

The slice grid has M1 and M2 rails with M5 and M6 straps, and macro
grids that join the macros' M4 pins. Its supply pins are on M6. The
top adds M7 straps over the whole die at a 5.4 um pitch, joined to the
slices' M6 pins, and its power pins are the M7 straps. In the spine
the rails reach M5 straps at a 2.16 um pitch through via stacks, which
also take M3 and M4 tracks at every rail. At 1.08 um the drop was
0.855% (top-12) and at 2.16 um 0.83% (top-15), because the slices'
current through the M7 straps sets it, so the wider pitch was taken
for the horizontal tracks it frees.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. Each level gets 1.5%, which is 9.45 mV of the
0.63 V supply at the slow corner. Each macro counts 2 mW on top of its
Liberty power, which is 22 mW (35 mA) a slice and 176 mW (279 mA) for
the 88 macros. The standard-cell power comes from the workload's
activity and is not estimated here.

7. Clock tree
=============

The clock enters at the west end of the spine and is buffered to the
die center, then in a balanced tree to the eight slice clock pins and
the top's registers. The insertion budget is given in the next table.

========================================  =========  ============
Segment                                   Nominal    With 5% late
========================================  =========  ============
``clk`` to a slice clock pin              270 ps     284 ps
slice clock pin to a slice register       290 ps     305 ps
``clk`` to any register                   560 ps     588 ps
limit                                                595 ps
``clk`` to an AXI register (limit)        680 ps     714 ps
========================================  =========  ============

The 560 ps total stays 7 ps inside the 595 ps limit after the 5% late
derate. The top's registers are balanced to the slices' registers, not
to the slice pins. The tree builder treats each slice clock pin as a
sink that carries the slice's insertion delay, so the top's leaves also
land near 560 ps. Without this, the top's registers would be clocked
about 290 ps before the slices' and every slice input would miss hold.

The top's tree is built of BUFx12, BUFx16f and BUFx24 cells and routes
on M5 to M7, clear of the spine's crowded M4. Routed on M4 to M7 with
BUFx12 alone it reached the latest register at 616 ps (top-14), and
at 533 ps in top-33, with the top's registers at 501 ps and the
slices' at 465 ps on average (flat with the late derate).

The slices' flops were thus clocked 35 to 50 ps before the top's
registers (checks-3). Flat timing counts the port budgets from the
mean arrival over both levels, so every input into a top register lost
that much hold (-27.5 ps at FF), and slice outputs into top registers
lost it in the shift mode. The slices' clock pins are therefore
aligned on the extracted routed layout, ahead of the hold repair
there: the slice's view stage measures the mean arrival of its own
flops behind its clock pin (247.8 ps at SS with the late derate in
slice-12), and each slice pin whose flops then come more than 5 ps
before the mean of the top's registers gets one delay buffer beside
it, of the kind (BUFx2 to BUFx6f, LVT or RVT) that leaves it nearest.
In top-37 the slices came 13 to 27 ps early, and each took one BUFx6f
that left it within 8 ps. Done after the tree on estimated wires, the
same measure read the slice pins about 100 ps and the top's registers
about 55 ps later than extraction does, so it is not done there.

The AXI endpoint's registers sit behind the divider's gate and are
balanced to the core registers like the rest, with the gate taking the
place of a buffer stage. The 714 ps limit through the divider is a
ceiling with about 120 ps of room, not a target.

Skew across both levels is held to 100 ps. The sign-off command counts
skew at the top only among the top's registers, so the project's skew
and insertion script measures it flat across both levels.

Hold is repaired to a margin of 10 ps at both levels. Only the fast
corner binds, since the slow corner keeps 20 ps and more on every
class of path. The margin is taken from what the layout loses after
the repair, measured on the runs of the run records top-13 and top-20:

- between the repair on global routes and the extracted layout, the
  AXI inputs lost 4 ps (top-15) and scan links between two gated
  groups up to 14 ps, where the router lengthened one group's subtree
  (top-21),
- flat timing across both levels reads hold a few ps under the block's
  own, since the slice's registers are then clocked by the top's tree
  (13.5 ps under on the worst path in checks-2, which the repair below
  covers),
- sign-off's fast corner takes minimum RC, and the slice lost 1.7 ps
  to it (slice-11).

At the top the larger losses are taken by a second repair on the
extracted routed layout, which brings every endpoint back to 10 ps and
routes again only the nets that it changed. The repair before routing
therefore stops at the margin.

8. Clock gating and idle power
==============================

Idle standard-cell power must stay at or below 15% of full load at
both levels, at SS (0.63 V, 100 C), because the switch is rated for
power at light load. Only valid and credit registers run ungated.

Each slice has one clock gate near its root, opened by a registered
input valid or by any internal activity, and gates below it for the
free list, the queue state, the walker and the FIFOs. The top gates the
fan-out table in 16 groups of 16 counts, the dispatch and request
FIFOs on their occupancy and incoming valid, and its wide registers
(input lanes, skid rows, ``uc_`` and ``deq_`` registers, response
boundary registers and ``eg_rsp`` registers) through gates driven by
their valid bits. Every gate is ``mqm_clock_gate``, whose test pin is
``test_mode``.

A gate near the root lengthens the tree. The slice's root gate is
balanced against its ungated input stage within the 290 ps budget.

At SS the top's idle power exceeds the limit (README, section 1). The
root clock tree, which runs in every cycle, takes about half of the
idle window and leakage, several times its typical value at 100 C,
about a quarter (run record checks-6).

9. Scan
=======

Each slice has four scan chains and the top has four, 36 in all, each
with its own port pair. Chains 0 to 31 are slice *s*'s chains 0 to 3 at
4\ *s* to 4\ *s*\ +3, and 32 to 35 are the top's.

The chains are stitched by location after the first global
placement. The kit's ``SDFHx1`` has only an inverted output, so data
inverts along a chain, and the scan shift simulation accounts for it.
The chains have no lockup latch. The top's chains mix ``core_clk`` and
``axi_clk`` flops, and in the ``shift`` mode both clocks are
``scan_clk`` through the open divider gate. No chain ends on a
synchronizer's first stage. ``scan_en`` is buffered as a tree.

10. Revisions and functional changes
====================================

Two revisions of the RTL ship. Revision ``base`` is the RTL frozen at
``d0d957b`` and signed off. Revision ``eco`` is the base with two
functional changes applied in order, ECO A (source-port pruning) and
then ECO B (free-node watermark). Each change is kept as a patch
against the base RTL and applied to a copy of it, so the frozen files
stay as signed off. The rest of this specification describes the base
where it does not name a revision.

10.1 Rules for the changes
--------------------------

Each change will be a script on the routed base, proved equivalent to
the changed RTL. The floorplan, macros, pins, power grid and clock
tree stay fixed, and at most 2% of a level's instances may be added or
moved. The changes add no clock gate, no top port and no slice port
beyond the spare pins. Their new flops are clocked by existing gates
and join the existing scan chains. No spare gates are placed in the
base, so each change adds its cells by incremental placement and
legalization.

The base carries the hooks in the next table.

===  ===================================  =================================================
ECO  Change                               Hook in the base
===  ===================================  =================================================
A    source-port pruning, about 100       source port carried into the walk FIFO and the
     gates and 10 flops                   multicast node, ``pipe_id`` at every slice,
                                          ``spare_out[11:0]`` and ``spare_in[3:0]`` on the
                                          slice, the top's skip report pick and a fifth
                                          decrement port of the fan-out table
B    free-node watermark and sticky       ``WATERMARK`` and ``LOW_WATER`` offsets reserved
     low-water flag, about 60 gates and   in the slice register map, reading zero
     11 flops
===  ===================================  =================================================

The skip report pick and the fifth decrement port cost 2,266 cells at
synthesis (39,389 in run top-6 against 37,123 in top-2), mostly in the
256 counts' subtractions. They are part of the base because an ECO of
that size would exceed the limit of 2% of the top's instances. Both
changes are therefore confined to the slice, and the top's RTL is the
same in both revisions.

The cells that each change adds are given in the next table. Each
changed unit was synthesized alone, with a clock constraint only,
before and after the change, and the share is taken of the 20,035
instances of the placed slice (slice-5). Together the two changes take
0.6% of the slice against the limit of 2%.

======  ===============  ===========  =============  =====
ECO     Unit             Cells added  Of them flops  Share
======  ===============  ===========  =============  =====
A       walker           64           11             0.32%
A       lookup           2            0              0.01%
B       configuration    53           11             0.26%
======  ===============  ===========  =============  =====

Synthesis of the whole slice gives 3,614 registers in the base, 3,625
with ECO A and 3,636 with both changes. Its cell count (15,438, 15,477
and 15,387) moves more with the restructuring of the rest of the slice
than with the changes, so the unit figures are the ones to use.

On the handed-over layouts the ECO stages add or move 195 (ECO A) and
113 (ECO B) of the slice's instances and 205 and 56 of the top's,
within the project's limits of 2% of each base, 440 and 1,220 (README,
section 1). The sign-off configurations hold the added and the moved
instances to 437 each at the slice and 1,100 each at the top. The
top's stages copy no logic, since its RTL is the same in both revisions; they
repair the paths that the slice's new views change. ECO A reads
``pipe_id``, ``slice_id`` and ``spare_in[0]``, which no cell of the base
slice reads, so its stage puts a buffer beside each of those pins, as
every switching port has. Each stage repairs hold once, on its
extracted routed layout, to the 10 ps margin of section 7.

10.2 ECO A, source-port pruning (revision eco)
----------------------------------------------

A multicast replica whose global port equals the packet's source port
is not queued. The global port of a record is 32 x ``pipe_id`` + 4 x
``slice_id`` + port, so the slice compares the 7-bit source port with
``{pipe_id, slice_id, port}``. A unicast is never pruned.

The walker makes the decision when it loads a record into its append
candidate, and registers it beside the candidate. A skipped candidate
takes one cycle in the candidate register, but no node, no append slot
and no enqueue event, so a skip never waits for a free node or a
unicast. Copies of one multicast that are not skipped keep their
record order.

The lookup is unchanged. ``cnt_count`` still reports every replica of
the group, and one node is still reserved for each. Two duties follow
from that:

- The node reserved for a skipped replica returns to the lookup's
  spare count in the cycle of the skip. Without it, every skip would
  shrink the reserve by one, and a flood whose ingress port is in one
  slice would leave ``uc_node_low`` high for good after about 930
  packets.
- The top decrements the packet's fan-out count once for each skip,
  as it does for each copy returned. The count reaches zero when the
  last copy has been returned and every skip has been reported. A
  packet whose only replica is its ingress port is released with no
  response.

A skip is reported on the spare pins. The slice holds one report at a
time in the tag register (``spare_out[7:0]``), the report toggle
(``spare_out[8]``) and a register of the grant toggle on
``spare_in[0]``. A skip loads the tag and inverts the report toggle. A
report is held while the report toggle differs from the registered
grant. A candidate that must be skipped while a report is held waits,
and the walker stops behind it until the grant has been registered.

The stages of a skip of the group's first replica, counted from the
cycle *P* of section 2.6, are given in the next table. They assume that
the top's pick takes the report in its first cycle.

=====  ======  ==================================================================
Cycle  Level   Step
=====  ======  ==================================================================
P+5    slice   port compared, record loaded into the candidate at the end
P+6    slice   candidate skipped, spare count, tag and toggle loaded at the end
P+7    slice   report on ``spare_out``
P+7    top     report picked, grant toggle inverted at the end
P+8    top     count decremented at the end
P+8    slice   grant on ``spare_in[0]``, registered at the end
P+9    slice   report no longer held, the next skip can leave the candidate
=====  ======  ==================================================================

The count is written at the end of *P*\ +5 and the first skip reaches
it at the end of *P*\ +8, so a decrement never precedes the set.
Consecutive skips in one slice are three cycles apart, and more when
the pick serves other slices first. The pick takes one report a cycle
in round-robin order, so a waiting report is taken within eight cycles.

A held report counts as walker activity. The walker's clock gate and
the slice's root gate therefore stay open until the grant is
registered, because the grant toggle is in neither enable. One side
effect is that a replica memory access, which waits for an idle
walker, also waits for the grant of a report held at the end of the
last walk.

The core reset clears the slice's tag, report toggle and registered
grant. The top resets the pick's grant toggles and the fan-out table
from the same registered reset copy, in the same cycle, so a report
held at a core reset is dropped together with the count it belonged
to, and neither side sees a report after the reset. The AXI reset does
not touch the path.

10.3 ECO B, free-node watermark (revision eco)
----------------------------------------------

Each slice compares its free node count with a threshold that software
sets, and keeps a sticky flag when the count reaches it. The two
registers are ``WATERMARK`` (offset 0x3010) and ``LOW_WATER`` (offset
0x3014) in the slice window, described in the interface specification,
section 5.3. The count is the one that ``FREE_NODES`` reads.

``LOW_WATER`` is set at the end of every cycle in which the slice is
ready (``cfg_ready`` high) and ``FREE_NODES`` is at or below
``WATERMARK``, so it reads 1 from the next cycle on. It sets at the
threshold and not one node before it. It stays set while the count
recovers, and it is cleared by a write of 1 to bit 0 with byte strobe
0 set. When a set and a clear meet in one cycle the flag stays set, so
a clear while the count is still at or below the threshold has no
effect. A new ``WATERMARK`` value is compared from the cycle in which
``cfg_done`` of its write is on the slice's pins.

The comparison starts once ``cfg_ready`` is high, which is after the
head memory clear that follows every core reset. Up to then the flag
stays low. After a core reset ``FREE_NODES`` is 992 (``NODES`` less 32) and
``WATERMARK`` is 0, so the flag could not set earlier, and the rule
makes the start explicit.

The flag can become due in a cycle without other activity, for
example when the last unicast takes a node from the allocation pool
while the bitmap is empty. A set that is due but not yet made
therefore keeps the slice's root gate open for that cycle.

A core reset clears ``WATERMARK`` to 0 and ``LOW_WATER`` to 0. The AXI
reset leaves both unchanged.

10.4 Verification of the changes
--------------------------------

The testbench of revision ``eco`` models both changes and checks the
cases in the next table, in addition to the runs of section 11. The
unit testbench of the pick and the fifth decrement port stays as it
is, because the top does not change.

==============================================  ===============================================
Case                                            Expected
==============================================  ===============================================
group whose only replica is the ingress port    count reaches zero, tag released with no
                                                dequeue and no enqueue event
skips on consecutive replicas                   one decrement each, the walker waits for the
                                                grant, copies keep their order
same port number in another slice or pipe       not skipped
skips in several slices at once                 every report taken exactly once
skip and response on one count in one cycle     both decrements land
flood of skips in one slice, over 1,000         ``uc_node_low`` stays low, ``FREE_NODES`` and
packets                                         ``MC_DROPS`` unchanged
walk ending on a skip with nothing else active  the grant is registered and the next report
                                                is made
core reset with a report held, in traffic       no report and no decrement after the reset
AXI reset with a report held, in traffic        the report completes as usual
``FREE_NODES`` one above and at ``WATERMARK``   ``LOW_WATER`` 0, then 1 in the next cycle
count recovering above ``WATERMARK``            ``LOW_WATER`` stays 1
write 0, or write 1 without byte strobe 0       ``LOW_WATER`` unchanged
clear while at or below ``WATERMARK``           ``LOW_WATER`` stays 1
``WATERMARK`` byte strobes, all ones            bits 7:0 and 9:8 by strobe, reads 0x3FF
core reset, and head clear after it             both registers 0, flag low until
                                                ``cfg_ready``
AXI reset                                       both registers unchanged
==============================================  ===============================================

11. Verification
================

The self-checking testbench drives ``mqm_top`` through its ports and
compares every output with a transaction-level reference model. It
checks every field of every response, order within each queue, exactly
one response for each accepted dequeue, one release for each accepted
multicast and never before its last copy's response, the enqueue events
against the appends, the registers, and the latencies without
contention. The AXI master finds ``axi_clk`` edges by following
``axi_phase``, except in the ``test_mode`` runs, where it takes every
``core_clk`` edge as an ``axi_clk`` edge. The runs are given in the
next table.

=========================  ====================================================================
Run                        Aim
=========================  ====================================================================
``+test=workload``         sustained traffic, the figures below and the power windows
``+test=resets``           each reset alone in mid-traffic, a transfer in the first cycle
                           after it, SLVERR for an access caught by a core reset
``+test=groups``           multicast with zero, one and 31 replicas in a slice
``+test=all_groups``       all 2,048 groups with one replica in every slice
``+test=head_write``       head rewrites during multicast at one a cycle
``+test=replica_move``     a list moved and its old records reused while walks are queued
``+test=exhaust``          one slice filled through one port, node-low flag and drops
``+test=lanes``            lanes meeting on one slice or queue, bursts, empty queues
``+test=fields``           every descriptor field at its limits, fan-out tag reuse
``+test=registers``        register map, byte strobes, unmapped and reserved addresses, head
                           writes with ``test_mode`` high for two cycles
``+test=random``           random mix, one run for each seed
``+test=test_mode_*``      ``test_mode`` high and ``scan_en`` low from power-up: four
                           dequeues to one slice in one cycle (``_dequeue``), unicast bursts
                           to one or two queues of a slice (``_unicast``), register accesses
                           from the ``ID`` read on (``_axi``), and groups programmed and
                           walked (``_groups``)
=========================  ====================================================================

The sign-off command runs the first twelve, the most that it takes.
The ``test_mode`` runs are in the testbench's own run list, which
``tb/run.sh`` and the four-state check run.

The workload run measures the figures in the next table, with the load
and idle windows that the power analysis uses.

==================================  =========
Figure                              Target
==================================  =========
``FIGURE in_per_cycle``             >= 3.96
``FIGURE out_per_cycle``            >= 3.96
``FIGURE appends_per_cycle``        >= 7.92
``FIGURE uc_dequeueable_cycles``    <= 5
``FIGURE deq_answer_cycles``        <= 7
==================================  =========

The sign-off command runs the testbench on the RTL and on the
netlists, and measures coverage and mutants. It also checks
equivalence, clock-domain crossings, timing in both modes at the slow
and fast corners, the layout, the power grid and IR drop. The
testbench's four-state mode checks that no control output is unknown
after reset, and the placement report gives utilization and the SLVT
share, which must stay at or below 28% of cells per level (3.2% in
slice-4).

Two unit testbenches cover what the top's ports cannot show. The one
in ``tb/unit`` drives the top's skip pick and fifth decrement port,
which the base slices never use. The one in ``tb/unit_slice`` drives a
slice at its own ports. It requires every clock gate enable to stay
low in idle windows, runs the slice with ``test_mode`` high, and sends
a multicast zero to five cycles after a replica write, which the top
never does. The project's own checks measure flat timing and the clock
tree across both levels, the idle-to-full power ratio, the scan shift
through the stitched netlists, the SLVT share and the four-state
outputs.

Flat timing reads each slice's parasitics under the slice's instance
path and the top's as they are. A net that crosses a slice's edge is
then two nets, and the timer uses the driver's half alone, so a slice
output into a top register was timed with the slice's output buffer
driving about 1 fF and no top wire; flat hold read -20.1 ps at FF
there on top-37, where the top with the slice's views reads +27.5 ps.
``scripts/spef_boundary.py`` joins the two halves of each such net
(2,293 nets) into one network, which flat timing reads last. With it,
flat hold on top-37 is +9.6 ps at FF.

12. Departures from the architecture plan
=========================================

The interface specification records six decisions that differ from
the architecture plan. They are given in the next table with their
reasons.

===  ===================================================  ==========================================================
No.  Decision                                             Reason
===  ===================================================  ==========================================================
1    a two-bit ``pipe_id`` input at the top, routed to    Source ports are global (0 to 127). A slice can only
     every slice beside ``slice_id``                      recognise the ingress port for ECO A with the pipe number.
2    ``axi_phase`` driven from an ``axi_clk`` register    Driven from ``core_clk`` and timed only under the AXI
     that is low in the AXI reset and toggles on every    budget, it was not valid within one ``core_clk`` cycle,
     ``axi_clk`` edge, timed under the AXI budget and as  and a ``core_clk`` neighbour could not sample it. Changing
     a 590 ps ``core_clk`` output                         only on AXI edges, it meets both budgets.
3    the top sends dequeues to at most four slices a      A slice held by a response credit has no way to stop the
     cycle, the slice accepts every dequeue, and there    dequeues that keep arriving, and would lose responses.
     is no response credit and no response buffer         With the slice's fixed three-cycle latency, at most four
                                                          responses arrive in a cycle, and the four lanes take
                                                          them.
4    the AXI endpoint is reset by ``axi_rst_n`` only,     A core reset that also reset the endpoint would discard
     the divider keeps running in a core reset, no new    an accepted access and leave the AXI master waiting.
     access is accepted, and one still open when the
     reset reaches the core completes with SLVERR
5    before a replica or head memory access the top       A walk queued before a rewrite would otherwise read the
     stops broadcasts until the slice's walk FIFO and     new records and send copies to another group's ports.
     walker are empty (replica) or no lookup is in
     flight (head), and resumes after ``cfg_done``
6    unicast appends have priority over replica appends   The slice can send a unicast's enqueue event from its
     in a slice, and the unicast input needs no credit    input pins in the cycle after arrival, which meets the
                                                          5-cycle target with registers on both sides of the slice
                                                          boundary.
===  ===================================================  ==========================================================

13. Risks
=========

The known risks and their handling are given in the next table.

=============================================  ==============================================================
Risk                                           Handling
=============================================  ==============================================================
top's logic above its planned size             37,123 cells in top-2, 1,123 over the planned 36,000 and
                                               inside the size check of 54,000. The fan-out table and the
                                               dispatch are the largest units.
node reads fan in from eight banks             banks clustered around the read mux, bank select registered,
                                               free search pipelined
dispatch and response buses cross the spine    registered at both ends, spine width set by the wire count
                                               (section 5.3). Open: the trial global route of top-2 left
                                               567 gcell edges over capacity in the spine.
responses without buffers or credit            rests on the slice's fixed three-cycle dequeue latency
                                               (section 2.4). A slice change that makes it vary must bring
                                               back response buffers and a credit.
dequeue loop and tail reuse at one cycle       state in flops, forwarding ahead of the bank address, banks
                                               beside the read mux
5 and 7 cycle latencies                        stage tables of sections 2.3 and 2.4, measured by the workload
                                               run
gating near the root                           one gate a slice, balanced against the ungated input stage
macro timing rests on typical-only views       the kit's corner scaling as derates (section 3), figures marked
                                               as estimates
hold at the macro pins                         about 50 ps an input at every corner, with room for buffers in
                                               front of the pins
``scan_en`` at the top                         open. In top-2 it misses by 18 ps from the north port to the
                                               lower row, because the slice's own tree takes 330 ps of its
                                               361 ps share. It needs a tree that reaches the lower row
                                               over the channels, or a smaller slice share.
a slice receives a unicast in every cycle      its walker appends no replica and its walk credits run out, so
                                               broadcasts and replica accesses stop for every slice until the
                                               unicasts to that slice pause. Admission pauses them when the
                                               node-low flag rises, which happens only while egress drains
                                               the slice more slowly than it fills. At the line rate of its
                                               four ports a slice receives about one unicast every second
                                               cycle.
``NODES`` above 1,024                          not possible with these macros, so ``NODES`` stays at 1,024
ECO A skip report                              settled before netlist freeze. Twelve spare outputs carry the
                                               tag and a report toggle, a grant toggle returns on
                                               ``spare_in[0]``, and the top's pick and a fifth decrement port
                                               are in the base (section 10)
=============================================  ==============================================================

14. Speed grade 900 MHz
=======================

A faster part of the same chip takes a 900 MHz grade of the block: the
same RTL of both revisions, floorplan, macros, pins and pin order,
outline, power grid and clock structure, closed at ``core_clk`` 1.111
ns. Every target other than those of this section is that of
850 MHz.

14.1 Clocks and constraints
---------------------------

``core_clk`` runs at 1.111 ns, ``axi_clk`` at 2.222 ns, divided by two
from the same source, and ``scan_clk`` at 10 ns as before; the modes
are ``func`` and ``shift``. One source of constraints per level and
mode serves both grades. Each sources ``constraints/grade.tcl``, which
sets the ``core_clk`` period and the port budgets from ``MQM_GRADE``
(850 unless set), and the grades differ in nothing else. The flow
exports ``MQM_GRADE`` to every stage and keys its stages on it, builds
the grade in ``build/900``, and the grade's sign-off configurations
(``mqm_slice_900``, ``mqm_top_900`` and their eco revisions) pass it to
both modes. The macros count 2.12 mW each at full rate.

The top's budgets are those of 850 MHz scaled with the period
(1.111 / 1.176), since the neighbouring blocks run at the same grade:

======================================  ============  ==========  ==========
Ports                                   Clock         850 MHz     900 MHz
======================================  ============  ==========  ==========
``adm_`` inputs, ``pipe_id``            ``core_clk``  530 ps      501 ps
``adm_ready``, ``adm_node_low``         ``core_clk``  530 ps      501 ps
``eg_`` inputs and outputs              ``core_clk``  590 ps      558 ps
``rel_`` outputs                        ``core_clk``  470 ps      444 ps
scan ports in ``func``                  ``core_clk``  470 ps      444 ps
``axi_phase``, second budget            ``core_clk``  590 ps      558 ps
``axi_`` inputs and outputs             ``axi_clk``   1,180 ps    1,115 ps
bound on ``rst_n``, ``axi_rst_n``       both modes    1,176 ps    1,111 ps
``scan_en`` in the flow                 ``core_clk``  470 ps      444 ps
======================================  ============  ==========  ==========

14.2 Slice boundary budget
--------------------------

The usable cycle is 1,111 ps less 35 ps of setup uncertainty, 1,076
ps. The top's share of each registered crossing scales with the
period, 780 x 1.111 / 1.176 = 737 ps, and the slice keeps 339 ps for
its port register and pin route (361 ps at 850 MHz). On the grade's
routed base the slice's worst input path meets this split by +27.0 ps
and its worst output path by +49.5 ps, and on the top's side the worst
path into a slice pin by +144.3 ps and out of one by +64.8 ps (run
record g900-1). The slice is the tighter side, so the scaled split is
kept. Whether the two halves fit is judged by the project's flat
timing on the routed layouts, with the nets across the slices' edges
joined.

``rst_n`` keeps its 300 ps input delay, since the top drives it from a
register beside the pin; the slice's reset tree then has 776 ps.

The pins that only the eco revision uses have a budget line of their
own (``budget_slice_eco`` in ``grade.tcl``), 737 ps to the top at
900 MHz:

- ``spare_out`` carries ECO A's skip reports from slice registers. The
  slice keeps 339 ps for the register and its pin route. The top
  decodes the report in the arrival cycle, a route of at most about
  210 um and some ten gate levels, and registers the pick.
- ``spare_in[0]`` carries the top's grant toggle from a top register to
  the slice's skip logic, and ``pipe_id`` the strap, which the top
  registers from its port in every cycle; both are single-cycle
  crossings with the same split.
- ``slice_id`` is tied to a constant for each slice by the top and never
  changes, so it takes no share of a budget. The eco revision, which
  alone reads it, excepts it by ``set_false_path`` in its own
  constraints (``constraints/mqm_slice.eco.sdc``), which the grade's
  eco sign-off reads after the functional constraints and the grade's
  ECO stages after the base's. In the base, where ``slice_id`` is
  unread, the exception would match no path. The eco revision at
  850 MHz takes the same exception.

14.3 Closure at 1.111 ns
------------------------

No grade patch was needed, so the ECO patches apply as at 850 MHz.
The grade's synthesis reads the grade's constraints. The changes of the
flow that the grade brought, each judged as records g900-2 and g900-4
give, are listed below. With the memories' corner derates (section 3)
the 850 MHz build met the same paths, so every change now holds at
both grades (record signoff-2).

- Hold repair after the tree and after global routing in the slice
  ends at the margin, as at the top. Padding endpoints that met it,
  the first trial added 1,427 hold buffers and reached 48.66%
  utilization. The repair may use the kit's hold buffers HB1xp67 to
  HB4xp67, which give up to 1.8 times the delay per area of BUFx2 at
  the fast corner, so that the eco revision fits in half a point of
  48% (48.39% after ECO B in its trial, 48.55% without them).
- The routed slice is brought back to the 10 ps hold margin on its
  extracted layout, as the top is, with the nets on macro pins kept as
  routed. Repair on global routes alone left +1.2 ps at the fast corner.
- Global routing in the slice keeps half of M5 and M6 free in a strip
  of 1 um either side of each node bank's pin edge. At 900 MHz a third
  of one bank's read-data loads stood beyond the bank (33, against 10
  at 850 MHz), their routes over the bank took the tracks beside its
  pins, and the router left markers at one pin that no reroute of it
  or of its neighbours cleared.
- The top's ECO stages aim their setup repair at 20 ps: the first
  trial of ECO A left the skip reports' path from ``spare_out`` to the
  top's pick at +0.2 ps.
- The slice's ECO stages first repair setup with every cell of the
  prior revision kept as it is, so that a new cone is sized, buffered
  and rebuilt as a whole. ECO A copies the spare count's next-state
  cone (section 10.2), a ripple of six full adders twenty cells deep,
  which missed by 562 ps on global routes; repair of a few cells at a
  time took it as out of reach (review finding G1).
- The top's ECO stages first repair setup with the cells of the paths
  that miss the margin free and the rest kept. The skip reports reach
  the pick through logic that the base leaves untimed, since the base
  slice drives ``spare_out`` low, and repair of a few cells at a time
  left -23.1 ps there (review finding G2).
- Each level's signal pins are placed at release 1.0's places and on
  its layers before the pin placer runs, which then leaves them alone
  (``flow/LEVEL/pins_1_0.tcl``, generated from release 1.0's build). Left
  to the pin placer on the grade's own placement, 308 of the slice's
  326 pins and 815 of the top's 873 had moved (record g900-4), and the
  grade would not have dropped into release 1.0's chip floorplan.
- In the slice's ECO stages a new flop farther from its leaf's clock
  buffer than half of the leaf's own sinks is moved toward the buffer
  until it is no farther than they are, since the tree is frozen and its
  leaf buffers were sized for their own sinks. With release 1.0's pins,
  ECO A's ten flops in the walker's gated group were otherwise placed
  55 to 73 um from their leaf's buffer, and their clock slew at the
  typical corner read 61.1 ps against 60 (record g900-4).
- On the top's extracted layout, before hold repair, the buffer or
  inverter that drives a net over 65% of the slew limit at a load is
  sized up, to the smallest cell of its kind and threshold that brings
  its loads under 55%. One wire from the spine over a slice to the
  north strip read 0.220 ns there and 0.338 ns at sign-off against
  0.32; the resizer's own repair left it or, at a margin, buffered 252
  nets that the top's rows could not hold (record g900-4).

There is no useful skew and no latency change at the grade: the
slices' clock pins are aligned with the top's registers on the
extracted layout as at 850 MHz (section 7), within 8 ps of the top's
mean.
