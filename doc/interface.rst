====================================================================
meiningen-QM interface
====================================================================

meiningen-QM is the queue manager of one traffic-manager pipe of 32
ports and eight classes (256 queues). This document gives what is seen
at the ports and registers of the top ``mqm_top`` and of the hardened
slice ``mqm_slice``, with the cycle timing and the outcome of every
conflict, so that the block can be verified from it alone.

Cycle numbers count rising edges of ``core_clk``. A transfer on a
valid/ready port happens in cycle *t* when valid and ready are both
high in cycle *t*. Every output is driven from a register, and every
``ready`` depends only on state of the previous cycle.

1. Formats
==========

1.1 Descriptor
--------------

A descriptor is 64 bits. Its fields are given in the next table.

=======  ========================================  ================================
Bits     Unicast                                   Multicast
=======  ========================================  ================================
63       0                                         1
62:60    class                                     class
59:49    destination port in 53:49, 59:54 zero     group (0 to 2,047)
48:42    source port (global, 0 to 127)            source port (global, 0 to 127)
41:34    metadata                                  fan-out tag (0 to 255)
33:20    length in bytes                           length in bytes
19:18    reserved                                  reserved
17:0     shared-buffer pointer                     shared-buffer pointer
=======  ========================================  ================================

The block ignores bits 19:18 on input and drives them low on output.
A unicast's bits 59:54 are ignored.

The queue number is ``{port[4:0], class[2:0]}``. Slice *s* owns ports
4\ *s* to 4\ *s*\ +3, which are queues 32\ *s* to 32\ *s*\ +31, so the
slice is ``queue[7:5]`` and the slice's local queue is ``queue[4:0]``.

1.2 Returned descriptor
-----------------------

A response rebuilds a descriptor from the stored node and the queue
number, as the next table shows. An empty response carries all zeros.

=======  =========================  ====================================
Bits     Unicast                    Multicast copy
=======  =========================  ====================================
63       0                          1
62:60    class of the queue         class of the queue
59:49    ``{6'b0, port}``           ``{5'b0, copy_id[5:0]}``
48:42    source port                source port
41:34    metadata                   fan-out tag
33:20    length                     length
19:18    zero                       zero
17:0     pointer                    pointer
=======  =========================  ====================================

1.3 Node
--------

A node is one 64-bit word of the node memory, ``{next[9:0],
payload[53:0]}``. The payload is laid out as in the next table.

=======  ===================  =====================
Bits     Unicast              Multicast copy
=======  ===================  =====================
53       0                    1
52:47    zero                 copy ID
46:40    source port          source port
39:32    metadata             fan-out tag
31:18    length               length
17:0     pointer              pointer
=======  ===================  =====================

1.4 Group head and replica record
---------------------------------

A group head is 16 bits, ``{count[4:0], start[10:0]}``. Count is the
number of this slice's replicas (0 to 31). The first record of the
group's list is record 2 x start, and the list is contiguous. A list
that passes record 4,095 continues at record 0.

A replica record is 8 bits, ``{port[1:0], copy_id[5:0]}``. Port is the
local port (0 to 3) of the slice, so the replica goes to local queue
``{port, class}``, and its global port is 4 x slice + port.

2. Top ports
============

2.1 Port list
-------------

The top's ports are listed in the next table. Lane *i* of a bus takes
the bits ``[W*i+W-1:W*i]`` for a field of width *W*.

===========================  ====  =====  ==========  =====================================
Port                         Dir   Width  Edge        Description
===========================  ====  =====  ==========  =====================================
``clk``                      in    1      west        ``core_clk``, 850 MHz
``rst_n``                    in    1      west        core reset, asynchronous, active low
``axi_rst_n``                in    1      west        AXI reset, asynchronous, active low
``pipe_id``                  in    2      west        pipe number, tied by the chip
``adm_valid``                in    4      west        descriptor lane valid
``adm_desc``                 in    256    west        four descriptors
``adm_ready``                out   4      west        lane ready
``adm_node_low``             out   8      west        slice *s* is low on nodes
``eg_deq_valid``             in    4      east        dequeue request valid
``eg_deq_queue``             in    32     east        queue, 8 bits a lane
``eg_deq_tag``               in    16     east        egress tag, 4 bits a lane
``eg_deq_ready``             out   4      east        lane ready
``eg_rsp_valid``             out   4      east        response valid
``eg_rsp_desc``              out   256    east        returned descriptors
``eg_rsp_tag``               out   24     east        ``{lane[1:0], tag[3:0]}`` a lane
``eg_rsp_empty``             out   4      east        the queue was empty
``eg_enq_valid``             out   8      east        enqueue event of slice *s*
``eg_enq_queue``             out   40     east        local queue, 5 bits a slice
``rel_valid``                out   1      south       buffer release valid
``rel_tag``                  out   8      south       released fan-out tag
``axi_awvalid``              in    1      north       AXI4-Lite write address
``axi_awready``              out   1      north
``axi_awaddr``               in    18     north
``axi_wvalid``               in    1      north       AXI4-Lite write data
``axi_wready``               out   1      north
``axi_wdata``                in    32     north
``axi_wstrb``                in    4      north
``axi_bvalid``               out   1      north       AXI4-Lite write response
``axi_bready``               in    1      north
``axi_bresp``                out   2      north
``axi_arvalid``              in    1      north       AXI4-Lite read address
``axi_arready``              out   1      north
``axi_araddr``               in    18     north
``axi_rvalid``               out   1      north       AXI4-Lite read data
``axi_rready``               in    1      north
``axi_rdata``                out   32     north
``axi_rresp``                out   2      north
``axi_phase``                out   1      north       toggles on every ``axi_clk`` edge
``test_mode``                in    1      north       opens every clock gate
``scan_en``                  in    1      north       scan shift enable
``scan_in``                  in    36     north       scan chain inputs
``scan_out``                 out   36     north       scan chain outputs
===========================  ====  =====  ==========  =====================================

Every ``axi_*`` port is sampled and driven on ``axi_clk`` edges
only. ``pipe_id`` must not change while ``rst_n`` is
high.

2.2 Admission
-------------

A lane transfers a descriptor in each cycle in which ``adm_valid[i]``
and ``adm_ready[i]`` are high. Within a cycle, lane 0 is older than
lane 1, and so on. The block keeps admission order among the unicasts
of one queue and among the copies of one queue. The order between a
unicast and a multicast copy in one queue is free.

``adm_ready`` is high on all four lanes or on none. It is low while
the core is in reset, while any slice clears its head memory, and
while the dispatch FIFOs lack room for two cycles of four descriptors.
Admitted rows are dispatched whole and in order, so a unicast waits
while its row or an earlier one waits for room in a unicast FIFO or in
the multicast FIFO.

``adm_node_low[s]`` is high while slice *s* has fewer than 64 free
nodes beyond those reserved for accepted multicasts. Admission must
not offer a unicast to a port of slice *s* in a cycle that follows a
cycle in which ``adm_node_low[s]`` was high. A unicast that reaches a
slice with no free node is dropped and counted in ``UC_DROPS``; its
enqueue event has already been sent (section 2.4).

A multicast whose fan-out tag is pending (accepted and not yet
released) is dropped, not queued, and counted in ``TAG_ERRORS``. Of
two multicasts with one tag in one cycle, the higher lane is dropped.
In the cycle of its ``rel_valid`` a tag is still pending, and it can be
used again by a descriptor accepted in the cycle after, or later.

2.3 Multicast
-------------

Accepted multicasts are broadcast to all eight slices, at most one a
cycle, in admission order. Each slice looks up the group's head and
accepts the replicas only if all of them fit above its reserve of 64
nodes; otherwise it drops all of them, reports zero and counts the
drop in ``MC_DROPS``. A group with no replica in a slice is never
dropped there. The fan-out count of the tag is the sum of the
eight accepted counts, so it always equals the copies queued.

Copies of one multicast in one queue are appended in record order.
Broadcasts are held while a slice serves a configuration access to its
head or replica memory (section 5.3).

2.4 Enqueue events
------------------

``eg_enq_valid[s]`` is high for one cycle for every node appended in
slice *s*, with its local queue on ``eg_enq_queue[5s+4:5s]``, and for
every unicast dropped there for lack of a node (section 2.2). A
dequeue of that queue accepted in the event's cycle or later finds the
node.

For a unicast accepted in cycle *t* with no contention, the event is on
the port in cycle *t*\ +4. Events of one queue come in append order.

2.5 Dequeue and response
------------------------

A lane transfers a dequeue request in each cycle in which
``eg_deq_valid[i]`` and ``eg_deq_ready[i]`` are high. ``eg_deq_ready``
is high on all four lanes or on none. It is low while the core is in
reset or any slice clears its head memory, and while the request FIFOs
lack room for two cycles of four requests.

Every accepted request gets exactly one response. The response carries
``eg_rsp_tag = {i, eg_deq_tag[4i+3:4i]}`` for a request on lane *i*,
and may come on any lane. ``eg_rsp_empty`` is high, with a zero
descriptor, when the queue held no node when the request reached its
slice. Egress takes every response; there is no response ready.

Responses for one queue come in request order, and requests of one
cycle to one queue are served in lane order. Responses for different
queues may come in any order. A request accepted in cycle *t* with no
contention is answered in cycle *t*\ +7.

A dequeue and an append of one queue that reach the queue's slice in
one cycle see the queue as it was before the append.

2.6 Fan-out count and release
-----------------------------

For each multicast tag the top keeps a count of copies still queued.
The count is set from the eight slices' accepted counts a fixed number
of cycles after the broadcast, and drops by one for each multicast
copy returned on ``eg_rsp``, or for each skip report of section 4.
When the count is zero, the top issues
``rel_valid`` with the tag, at most one release a cycle, in
round-robin order over the tags. A release always follows the response
of the tag's last copy. A multicast with no accepted copy in any slice
is released with no response. With no other tag ready, ``rel_valid``
comes three cycles after the response of the tag's last copy, and ten
cycles after admission for a multicast with no copy. A ready tag waits
behind at most 255 others.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed in the next table.

=============  ===================  ==========  ===============================================
Clock          Source               Period      Use
=============  ===================  ==========  ===============================================
``core_clk``   port ``clk``         1.176 ns    everything but the AXI4-Lite endpoint
``axi_clk``    divider on core_clk  2.352 ns    AXI4-Lite endpoint, shares the rising edges
``scan_clk``   port ``clk``         10 ns       shift mode only
=============  ===================  ==========  ===============================================

The divider is a toggle register and a clock gate that passes every
second ``core_clk`` pulse, and every pulse while ``test_mode`` is high. ``axi_phase`` is an ``axi_clk`` register
that is low during the AXI reset and toggles on every ``axi_clk``
rising edge after it. It is timed under the AXI budget and also as a
single-cycle ``core_clk`` output of 590 ps, so a neighbour that samples
it on every ``core_clk`` edge sees it change after exactly the edges
that are ``axi_clk`` edges.

3.2 Resets
----------

Both resets are asynchronous at the port and are synchronized to
``core_clk`` in the top. Every register has a synchronous reset. What
each reset does alone is given in the next table.

=============  ======================================================================================
Reset          Effect
=============  ======================================================================================
``rst_n``      Resets the core (admission, dispatch, fan-out table, dequeue route, response merge,
               every slice). ``TAG_ERRORS``, ``MC_DROPS`` and ``UC_DROPS`` are cleared. The
               divider keeps running and the AXI endpoint keeps its state. While the core is in
               reset and until every slice has cleared its head memory, ``adm_ready``,
               ``eg_deq_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low.
               ``adm_ready`` and ``eg_deq_ready`` rise 262 cycles after the first ``clk`` edge
               that samples ``rst_n`` high, and the AXI readies at the first ``axi_clk`` edge from
               then on. An AXI access still open when the synchronized reset reaches the core, up
               to eight cycles after ``rst_n`` falls, completes with SLVERR (read data zero), and
               one that completes before then completes normally. A write of which only the
               address or only the data was taken before the core reset completes normally after
               the head clear.
``axi_rst_n``  Resets the AXI endpoint and the divider. While it is low ``axi_clk`` passes every
               ``core_clk`` pulse, ``axi_phase`` is low and every AXI ready and valid output is
               low. The core keeps running, and a configuration access in progress in a slice
               completes there.
=============  ======================================================================================

Registers start from any value at power-up, and outputs are defined
once the first core reset has reached them, at most eight cycles after
``rst_n`` is asserted (the synchronizer and the reset copies). After a
core reset in traffic the core also runs on for up to eight cycles.
Queue contents, fan-out counts, group heads and the free list are lost
in a core reset. Replica records are kept. The first cycle after
``adm_ready``, ``eg_deq_ready`` or an AXI ready rises can carry a
transfer.

3.3 Modes
---------

In the ``func`` mode ``test_mode`` and ``scan_en`` are low. In the
``shift`` mode ``test_mode`` is high, every clock gate and the divider
pass every pulse of ``scan_clk`` on ``clk``, and ``scan_en`` shifts
the 36 chains: 0 to 31 are slice *s*'s chains 0 to 3 at 4\ *s* to
4\ *s*\ +3, and 32 to 35 are the top's own.

4. Slice ports
==============

The slice's ports are on its south edge. Every slice port but
``spare_out`` is registered on both sides of the boundary. The next
table lists them. "Pin cycle" gives when an output is on the pins,
counted from the input that causes it.

=====================  ====  =====  ===========================================================
Port                   Dir   Width  Description
=====================  ====  =====  ===========================================================
``clk``                in    1      ``core_clk``
``rst_n``              in    1      synchronized core reset, active low, synchronous
``test_mode``          in    1      opens the slice's clock gates
``scan_en``            in    1      scan shift enable
``scan_in``            in    4      scan chain inputs
``scan_out``           out   4      scan chain outputs
``slice_id``           in    3      slice number, tied at the top
``pipe_id``            in    2      pipe number
``uc_valid``           in    1      one unicast a cycle
``uc_queue``           in    5      local queue
``uc_payload``         in    47     payload bits 46:0
``uc_node_low``        out   1      fewer than 64 available nodes
``mc_valid``           in    1      multicast broadcast
``mc_group``           in    11     group
``mc_class``           in    3      class
``mc_payload``         in    47     payload bits 46:0, with the fan-out tag
``mc_credit``          out   1      one walk FIFO entry free again
``cnt_count``          out   5      accepted replicas, pin cycle +3 from ``mc_valid``
``deq_valid``          in    1      one dequeue a cycle, always accepted
``deq_queue``          in    5      local queue
``deq_tag``            in    6      ``{lane, egress tag}``
``rsp_valid``          out   1      pin cycle +3 from ``deq_valid``
``rsp_queue``          out   5      local queue
``rsp_tag``            out   6      the request's tag
``rsp_empty``          out   1      the queue was empty
``rsp_payload``        out   54     node payload, zero when empty
``enq_valid``          out   1      enqueue event
``enq_queue``          out   5      local queue
``cfg_valid``          in    1      configuration request
``cfg_write``          in    1      write
``cfg_addr``           in    12     word address in the slice window
``cfg_wdata``          in    32     write data
``cfg_wstrb``          in    4      byte strobes
``cfg_done``           out   1      request completed
``cfg_rdata``          out   32     read data, with ``cfg_done``
``cfg_ready``          out   1      out of reset and head memory cleared
``spare_in``           in    4      bit 0 skip grant toggle, bits 3:1 reserved and tied low
``spare_out``          out   12     bits 7:0 skipped replica's fan-out tag, bit 8 skip report
                                    toggle, bits 11:9 reserved; all driven low in the base
=====================  ====  =====  ===========================================================

Unicasts. The slice takes a unicast in every cycle in which
``uc_valid`` is high. Unicast appends have priority over replica
appends, so each is appended in the cycle after it is registered. Its
enqueue event is loaded straight from the ``uc_`` pins and is on the
``enq_`` pins in the next cycle. No credit is needed.

Multicast. The top counts walk FIFO credits for each slice, starting
at 8 after reset, and broadcasts only while every slice has one. The
slice returns a credit when an entry leaves the walk FIFO, or in the
lookup cycle when it pushes nothing (count zero or dropped).
``cnt_count`` is on the pins exactly three cycles after ``mc_valid``.

Dequeue. The slice serves one dequeue a cycle and answers each on the
``rsp_`` pins exactly three cycles after ``deq_valid``. The top sends
dequeues to at most four slices in a cycle, so the four response lanes
take every response three cycles later, and no response credit or
response buffer is needed.

Enqueue events. ``enq_valid`` is high once for each append. A
unicast's event is sent in the cycle after it is on the ``uc_`` pins.
A replica's event is sent in the cycle after its append. While
unicast events take the following cycles it waits in a one-entry
buffer, which is enough because a registered unicast blocks every
replica append.

Skip reports. The spare pins carry the reports of the source-port
change that is expected after netlist freeze, and the base slice
drives ``spare_out`` low, so the top never sees a report. A slice
reports a skipped replica by placing its fan-out tag on
``spare_out[7:0]`` and inverting ``spare_out[8]``. A report is waiting
while ``spare_out[8]`` differs from the slice's ``spare_in[0]``, and the
slice keeps the tag steady until the two are equal again. In each
cycle the top takes one waiting report, in round-robin order over the
slices, inverts that slice's ``spare_in[0]`` at the end of the cycle,
and decrements the tag's count one cycle later on a port of its own,
so reports take no response lane. Because the top compares the
toggles itself, a report is taken exactly once however many cycles
the slice needs to see the grant. ``spare_out`` is registered in the
slice only: the top decodes it in the cycle in which it arrives, inside
the 780 ps that the slice's constraints give the top.

Configuration. The top sends one request at a time to a slice, and
the slice answers with ``cfg_done`` after the access has taken effect.
A head memory access waits for cycles with no lookup. A replica
memory access waits until the walk FIFO is empty and the walker is
idle. The top holds broadcasts from the request until ``cfg_done``.

5. Registers
============

5.1 Address map
---------------

The AXI4-Lite address is 18 bits, in bytes, with 32-bit registers.
Address bits 1:0 are ignored. Reads of unmapped addresses return zero
with OKAY. Writes to unmapped addresses and to read-only registers are
ignored with OKAY. Bits that a register's row does not list read zero
and ignore writes. The map is given in the next table.

===================  ==========================================
Address              Region
===================  ==========================================
0x00000 to 0x0FFFF   top registers
0x10000 + 0x4000 s   window of slice *s* (0 to 7), 16 KB each
===================  ==========================================

5.2 Top registers
-----------------

The top's registers are given in the next table.

=======  ===========  ====  ===============================================================
Offset   Name         Type  Content
=======  ===========  ====  ===============================================================
0x0000   ID           RO    0x4D514D01
0x0004   STATUS       RO    bit 0 core ready, bits 9:8 ``pipe_id``
0x0008   TAG_ERRORS   RO    multicasts dropped for a pending tag, 16 bits, saturating
0x000C   PENDING      RO    multicast tags pending, 0 to 256
=======  ===========  ====  ===============================================================

5.3 Slice registers
-------------------

Each slice window holds the registers in the next table, at offsets
from the window's base.

===============  ============  ====  ==============================================================
Offset           Name          Type  Content
===============  ============  ====  ==============================================================
0x0000 + 4 g     GROUP_HEAD g  RW    bits 15:0 group head of group g (0 to 2,047)
0x2000 + 4 k     REPLICA k     RW    byte b is record 4k + b (k = 0 to 1,023)
0x3000           FREE_NODES    RO    free nodes, 11 bits
0x3004           MC_DROPS      RO    multicasts dropped for lack of nodes, 16 bits, saturating
0x3008           UC_DROPS      RO    unicasts dropped with no free node, 16 bits, saturating
0x3010           WATERMARK     --    reads zero in base, revision eco in section 7.5
0x3014           LOW_WATER     --    reads zero in base, revision eco in section 7.5
===============  ============  ====  ==============================================================

A write takes effect for the bytes whose strobes are set. The group
heads are cleared to zero after every core reset, so an unprogrammed
group has no replica. A head or replica write waits as section 4
says, so multicasts broadcast before the write complete with the old
contents and multicasts broadcast after it use the new. Software can
therefore move a group's list and reuse the old records once the write
response of the head has returned.

6. Conflicts
============

The outcome of requests that meet on one address or resource is given
in the next table.

======================================================  ==============================================================
Case                                                    Outcome
======================================================  ==============================================================
two lanes to one queue in a cycle                       lane order, for unicasts and for dequeues
append and dequeue of one queue in a slice cycle        the dequeue sees the queue before the append
dequeue of an empty queue                               response with ``eg_rsp_empty`` and a zero descriptor
head write during multicast at one a cycle              broadcasts wait; each lookup sees the old or the new head, by
                                                        broadcast order
replica write with a walk queued                        the write waits for the walks; broadcasts wait for the write
fan-out tag reused before its release                   the new multicast is dropped and counted in ``TAG_ERRORS``
node exhaustion in one slice                            ``adm_node_low`` is high below 64 available nodes; a multicast that
                                                        does not fit above that is dropped in the slice
AXI read and write in one cycle                         order free
configuration access during core reset or head clear    not accepted, and one still open when the reset reaches the
                                                        core completes with SLVERR
write with address or data alone taken before reset     completes normally after the head clear
AXI reset alone during a slice access                   the slice completes the access, and the response is lost
======================================================  ==============================================================

7. Revision eco
===============

Revision ``eco`` adds source-port pruning (ECO A) and the free-node
watermark (ECO B) to the base. Both changes are inside the slice. The
top's ports, registers and timing are those of the base, except where
this section says otherwise. The subsections below extend or replace the base's text in the
sections that they name.

7.1 Multicast (section 2.3)
---------------------------

In revision ``eco`` a replica whose global port (32 x ``pipe_id`` + 4 x
slice + record port) equals the multicast's source port (descriptor
bits 48:42) is not queued. It gives no enqueue event and no response.
The slice's accepted count in ``cnt_count`` still includes it, and the
top's fan-out count drops by one for it through a skip report
(section 7.4). A multicast whose every accepted replica is skipped is
released with no response.

7.2 Fan-out count and release (section 2.6)
-------------------------------------------

In revision ``eco`` a skip report takes the decrement port of its own,
so one count can drop by up to four returned copies and one skip in
the same cycle. The release rule is unchanged. A release follows the
response of the tag's last copy and the last skip report of the tag.

7.3 Resets (section 3.2)
------------------------

The next table gives what each reset does to the state that revision
``eco`` adds.

=============  =========================================================================
Reset          Effect in revision ``eco``
=============  =========================================================================
``rst_n``      Clears the slice's held skip report (tag, report toggle and registered
               grant) and, in the same cycle, the top's grant toggles and fan-out
               table, so a report held at the reset is dropped and never taken
               afterwards. Clears ``WATERMARK`` and ``LOW_WATER`` to 0.
               ``LOW_WATER`` stays 0 until ``cfg_ready`` is high again.
``axi_rst_n``  No effect on the skip report path, ``WATERMARK`` or ``LOW_WATER``.
=============  =========================================================================

7.4 Slice ports (section 4)
---------------------------

The spare pins carry the skip reports in revision ``eco``, as the next
table shows. Every other slice port is unchanged.

=============  ====  =====  ===================================================================
Port           Dir   Width  Description in revision ``eco``
=============  ====  =====  ===================================================================
``spare_in``   in    4      bit 0 skip grant toggle, registered in the slice. Bits 3:1
                            reserved, tied low and unread.
``spare_out``  out   12     bits 7:0 fan-out tag of the held report, bit 8 report toggle,
                            both from registers and low after a core reset. Bits 11:9
                            reserved and driven low.
=============  ====  =====  ===================================================================

Skip reports. The slice makes at most one report at a time. When its
walker skips a replica, it places the packet's fan-out tag on
``spare_out[7:0]`` and inverts ``spare_out[8]`` in the same cycle. A
report is waiting while ``spare_out[8]`` differs from ``spare_in[0]``
as registered in the slice, and the tag stays steady while it waits.
In each cycle the top takes one waiting report in round-robin order
over the slices, judged by its own grant register, inverts that
slice's ``spare_in[0]`` at the end of the cycle and decrements the
tag's count at the end of the next. The slice registers
``spare_in[0]`` one cycle later, and can make its next report in the
cycle after that. The timing of one report is given in the next
table, with *s* the cycle in which the slice skips the replica.

=====  ======  ================================================================
Cycle  Level   Event
=====  ======  ================================================================
s      slice   replica skipped, tag and report toggle loaded at the end
s+1    slice   report on ``spare_out``
s+1    top     report taken, grant toggle inverted at the end
s+2    top     count decremented at the end
s+2    slice   ``spare_in[0]`` inverted, registered at the end
s+3    slice   report no longer waiting, next skip possible
=====  ======  ================================================================

While a report waits, the walker stops at the next replica to be
skipped, and the slice's clock stays running so that the grant is
seen. A slice whose report waits for other slices' reports is served
within eight cycles.

7.5 Slice registers (section 5.3)
---------------------------------

Revision ``eco`` maps the two reserved offsets as the next table
shows. Every other slice register is unchanged.

===============  ============  ====  ==============================================================
Offset           Name          Type  Content
===============  ============  ====  ==============================================================
0x3010           WATERMARK     RW    bits 9:0 low-water threshold in free nodes (0 to 1,023),
                                     bits 31:10 read zero, 0 after a core reset
0x3014           LOW_WATER     RW1C  bit 0 sticky low-water flag, bits 31:1 read zero,
                                     0 after a core reset
===============  ============  ====  ==============================================================

``LOW_WATER`` is set at the end of every cycle in which ``cfg_ready`` is
high and the free node count that ``FREE_NODES`` reads is at or below
``WATERMARK``. It reads 1 from the next cycle on, and stays 1 while the
count recovers, until software clears it. A write clears it only when
byte strobe 0 is set and bit 0 of the data is 1. A write of 0 to bit 0,
and writes to bits 31:1, change nothing.

``WATERMARK`` takes the bytes whose strobes are set, strobe 0 for bits
7:0 and strobe 1 for bits 9:8. A new value is compared from the cycle
in which ``cfg_done`` of its write is on the slice's pins.

Both registers are read and written like the other slice registers,
including in the first cycle after ``cfg_ready`` rises. The count is
not compared while ``cfg_ready`` is low after a core reset, so the flag
cannot set during the head memory clear.

7.6 Conflicts (section 6)
-------------------------

The outcome of the cases that revision ``eco`` adds is given in the
next table.

======================================================  ==============================================================
Case                                                    Outcome
======================================================  ==============================================================
``LOW_WATER`` set and cleared in one cycle              the flag stays set
clear of ``LOW_WATER`` while the count is at or below   the flag stays set, and a clear after the count has risen
``WATERMARK``                                           above it takes effect
``WATERMARK`` write and a free count change in one      the count is compared with the old value in that cycle and
cycle                                                   with the new value from the next
skip report and returned copies of one tag in one       all decrements land in that cycle
cycle
second skip while a report waits                        the walker waits at that replica until the grant is
                                                        registered, and the replicas behind it wait too
replica memory access while a report waits              the access waits until the grant is registered
skipped replica and the node reserve                    the node reserved for it returns to the spare count in the
                                                        cycle of the skip
core reset while a report waits                         the report is dropped in the slice and the top together and
                                                        never decrements a count
======================================================  ==============================================================
