====================================================================
meiningen-QM chip integration
====================================================================

``mqm_top`` is the queue manager of one pipe, delivered as a hardened
block. The chip has four pipes, so it places four copies and ties each
copy's ``pipe_id`` to its pipe number. The block is 439.128 x 417.42 um
and holds eight ``mqm_slice`` instances in two rows around a logic
spine. It routes on M1 to M7 and leaves the layers above to the chip.
Every output is driven from a register, and the behaviour at the ports
is given in the interface specification.

Layout figures are those of the handed-over layouts, top-41 on
slice-16, made by ``make signoff`` of ``f06da00`` (run record
checks-6). Figures taken from other runs name them.

1. Instantiation
================

The chip places the block from the views of section 8 and connects its
ports as given in the next table.

================================  ============================  ===============================
Ports                             Connected to                  Rule
================================  ============================  ===============================
``clk``                           chip core clock               runs during both resets
``rst_n``, ``axi_rst_n``          chip reset control            section 4
``pipe_id``                       constant 0 to 3               stable while ``rst_n`` is high
``adm_*``                         buffer admission              no unicast to slice *s* after
                                                                a cycle with
                                                                ``adm_node_low[s]`` high
``eg_deq_*``, ``eg_rsp_*``,       egress scheduler              every response taken, since
``eg_enq_*``                                                    there is no response ready
``rel_valid``, ``rel_tag``        shared-buffer release         one release a cycle, no ready
``axi_*`` but ``axi_rst_n``       configuration interconnect,   changed and sampled on
                                  256 KB for each copy          ``axi_clk`` edges only
``test_mode``, ``scan_*``         chip test controller          section 5
================================  ============================  ===============================

2. Pins
=======

2.1 Signal pins
---------------

Admission, the clock and the resets enter on the west edge and egress
leaves on the east edge, both within the height of the spine. The AXI
and test ports are on the north edge over the two middle columns of
slices, and the release port is on the south edge under the middle
channel. The pin counts in the next table are read from the routed
layout of top-37. Every pin is fixed at release 1.0's place, and the
project's pin check finds all 871 signal pins there on top-41
(checks-6). The pin placer spreads each west and east bus over
M4 and M6, and the abstract gives the layer of every pin.

=====  =====  ====  =========================================  ======================  ==========
Side   Layer  Pins  Ports                                      Span (um)               Shape (nm)
=====  =====  ====  =========================================  ======================  ==========
west   M4     162   ``adm_*``, ``pipe_id``, ``rst_n``          y = 182.028 to 230.028  84 x 24
west   M6     115   ``adm_*``, ``axi_rst_n``, ``clk``          y = 182.032 to 230.032  69 x 32
east   M4     228   ``eg_*``                                   y = 182.028 to 230.028  84 x 24
east   M6     164   ``eg_*``                                   y = 182.032 to 230.032  69 x 32
north  M7     193   ``axi_*``, ``test_mode``, ``scan_*``       x = 122.512 to 317.200  32 x 69
south  M7     9     ``rel_valid``, ``rel_tag``                 x = 223.504 to 225.296  32 x 69
=====  =====  ====  =========================================  ======================  ==========

The 871 signal pins match the port widths of the interface
specification, section 2.1. The ``clk`` pin is on M6 at y = 205.068 um,
within 1 um of the middle of the spine, where the clock tree starts.

2.2 Supply pins
---------------

The supply pins are the block's M7 straps, which run the full height
of the die. The chip's grid can join them anywhere along their length
from the layer above. Their geometry is given in the next table.

=====  =====  ======  =========  ======  ================================
Net    Layer  Straps  Width      Pitch   Strap centers, k = 0 to 78
=====  =====  ======  =========  ======  ================================
VSS    M7     79      0.544 um   5.4 um  x = 8.748 + 5.4 k um
VDD    M7     79      0.544 um   5.4 um  x = 9.772 + 5.4 k um
=====  =====  ======  =========  ======  ================================

3. Clocks
=========

3.1 Clock sources
-----------------

The chip supplies ``clk`` only, and the block derives the clocks in
the next table from it.

=============  ===================  =========  ==================================
Clock          Source               Period     Mode
=============  ===================  =========  ==================================
``core_clk``   port ``clk``         1,176 ps   ``func``
``axi_clk``    divider in the top   2,352 ps   ``func``, rising edges shared with
                                               ``core_clk``
``scan_clk``   port ``clk``         10 ns      ``shift``
=============  ===================  =========  ==================================

3.2 AXI phase
-------------

The AXI4-Lite master runs on ``core_clk`` and must change its outputs
and sample the block's outputs only at ``axi_clk`` edges. It finds them
from ``axi_phase``, which toggles on every ``axi_clk`` rising edge and
is low while ``axi_rst_n`` is applied. The master keeps a ``core_clk``
register of ``axi_phase``. While ``axi_phase`` equals that register,
the coming ``core_clk`` edge is an ``axi_clk`` edge. During the AXI
reset every edge is an ``axi_clk`` edge, and the rule gives the same
result. While ``test_mode`` is high the divider passes every pulse and
``axi_phase`` toggles on every ``core_clk`` edge, so the rule finds no
edge. The master then takes every ``core_clk`` edge as an ``axi_clk``
edge. ``axi_phase`` is timed both as an AXI output and as a
``core_clk`` output of 590 ps (section 7), so the comparison fits in
one ``core_clk`` cycle.

3.3 Insertion delay
-------------------

The port budgets of section 7 count from the mean clock arrival at
the registers inside the block. The timing views carry the tree
latency, so a chip tree that treats ``clk`` as a sink with that latency
balances the neighbours to those registers, as the top does with its
slices. The delays from ``clk`` in the next table are measured flat
across both levels at the slow corner with the 5% late derate.

=========================================  ============================  ========
Figure                                     Measured (run)                Limit
=========================================  ============================  ========
latest register, ``core_clk``              534.7 ps (checks-6)           595 ps
mean of the top's registers                505.5 ps (top-37)
mean of the slices' registers              505.4 ps (top-37)
latest register, ``axi_clk``               499.4 ps (checks-6)           714 ps
skew across both levels, ``core_clk``      42.0 ps (checks-6)            100 ps
=========================================  ============================  ========

Each slice's clock pin has one delay buffer ahead of it, chosen on the
extracted layout so that the slice's flops meet the mean of the top's
registers (specification, section 7).

4. Resets
=========

``rst_n`` and ``axi_rst_n`` are asynchronous and active low at the
pins. Each passes a two-stage synchronizer on ``clk``, and every
register has a synchronous reset, so ``clk`` must run while either
reset is applied. Each reset is held low for at least two ``clk``
cycles. Registers start from any value at power-up. The
start-up order that the self-checking testbench uses is given in the
next table.

====  ==========================================  =====================================
Step  Action                                      Result
====  ==========================================  =====================================
1     ``clk`` running, both resets low for        outputs defined, at most eight cycles
      eight cycles                                after ``rst_n`` falls
2     ``axi_rst_n`` released                      ``axi_clk`` divides, ``axi_phase``
                                                  toggles
3     ``rst_n`` released six cycles later         each slice clears its 256 head words
4     wait for the readies                        ``adm_ready`` and ``eg_deq_ready`` rise
                                                  262 cycles after the first ``clk`` edge
                                                  that samples ``rst_n`` high, the AXI
                                                  readies at the first ``axi_clk`` edge
                                                  from then on, and
                                                  ``STATUS`` bit 0 reads 1
====  ==========================================  =====================================

Either reset can also be applied alone in traffic. A core reset leaves
the AXI endpoint and the divider running. It loses the queues, the
fan-out counts, the group heads and the free list, and keeps the
replica records. An AXI access still open when the reset reaches the
core completes with SLVERR (interface specification, section 3.2). An
AXI reset leaves the core running. While it is applied,
``axi_clk`` passes every ``core_clk`` pulse and every AXI ready and
valid output is low. ``pipe_id`` may change only while ``rst_n`` is
low. The route from each reset pin to its first synchronizer stage is
held within 1,176 ps with no hold check, so the resets may change at
any time relative to ``clk``.

5. Test modes
=============

The two test inputs set the modes in the next table. Both are
constant in each mode, and no sign-off mode times a change of them.

=========  =============  ===========  ==============================================
Mode       ``test_mode``  ``scan_en``  Clock
=========  =============  ===========  ==============================================
``func``   0              0            ``core_clk`` at 850 MHz, ``axi_clk`` divided
``shift``  1              1            ``scan_clk`` at 100 MHz, every gate and the
                                       divider open
=========  =============  ===========  ==============================================

The block has 36 scan chains, each with its own ``scan_in`` and
``scan_out`` bit. Chains 0 to 31 are slice *s*'s chains 0 to 3 at
4\ *s* to 4\ *s*\ +3, and chains 32 to 35 are the top's. The scan flop
of the kit has only an inverted output, so data inverts along a chain.
The chains have no lockup latch. The top's chains mix ``core_clk``
and ``axi_clk`` flops, and in the ``shift`` mode both clocks are
``scan_clk`` through the open divider gate. The layout flow also
times ``scan_en`` as a ``core_clk`` input with 470 ps outside the
block.

6. Supplies and IR drop
=======================

The block has one supply pair, ``VDD`` and ``VSS``. The slow corner
runs at 0.63 V. The static drop limit of 3% per rail covers the block's
own grid from its M7 pins down to the cells, with the M7 straps held at
the supply. The slice's drop adds to the top's, so each level has half
of the limit, and a chip-level analysis must keep each level within
its 1.5%. The chip's own drop up to the M7 straps is not part of these
3% and is budgeted by the chip. The shares and the measured drop are
given in the next table.

==============  =====  ==========================  ================================
Level           Share  At 0.63 V                   Measured (run)
==============  =====  ==========================  ================================
``mqm_slice``   1.5%   9.45 mV                     0.78% VDD, 0.74% VSS (slice-16)
``mqm_top``     1.5%   9.45 mV                     0.80% VDD, 0.83% VSS (top-41)
Both levels     3%     18.9 mV                     1.58% on VDD, the sum of
                                                   top-41 and slice-16
==============  =====  ==========================  ================================

The top's drop is set by the slices' current on the M7 straps, which
the 5.4 um pitch brought from 1.59% to 0.85% (run record top-6,
section 4). The workload power at sign-off is 575.1 mW (top-41), of
which the eight slices take about 557 mW (69.65 mW each in slice-16).
Each memory is counted at 2 mW above its Liberty power, and these
figures are estimates because the memories have a typical view only.

7. Timing budgets
=================

The budgets in the next table are the share of the cycle that the chip
takes outside the block, as input and output delays counted from the
mean clock arrival at the block's registers. Every minimum delay is 0,
so the chip's paths into and out of the block must meet hold at zero
delay against that arrival.

=======================================================  =====  ============  ======  ======
Ports                                                    Side   Clock         In ps   Out ps
=======================================================  =====  ============  ======  ======
``adm_valid``, ``adm_desc``, ``pipe_id``                 west   ``core_clk``  530
``adm_ready``, ``adm_node_low``                          west   ``core_clk``          530
``eg_deq_valid``, ``eg_deq_queue``, ``eg_deq_tag``       east   ``core_clk``  590
``eg_deq_ready``, ``eg_rsp_*``, ``eg_enq_*``             east   ``core_clk``          590
``rel_valid``, ``rel_tag``                               south  ``core_clk``          470
``scan_in``, ``scan_out`` in ``func``                    north  ``core_clk``  470     470
AXI inputs                                               north  ``axi_clk``   1,180
AXI outputs and ``axi_phase``                            north  ``axi_clk``           1,180
``axi_phase``, second budget                             north  ``core_clk``          590
scan and functional ports in ``shift``                   all    ``scan_clk``  5,000   5,000
=======================================================  =====  ============  ======  ======

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving every input
and 10 fF on every output, so a chip that drives an input more weakly
or loads an output more heavily must buffer next to the pin. Every
clock carries 35 ps of setup and 8 ps of hold uncertainty, with derates
of 0.95 early and 1.05 late, and 0.66 early and 1.60 late on the
memories (specification, section 3).

At sign-off the top met setup with +109.2 ps at the slow corner and
hold with +8.0 ps at the fast corner, in both modes (top-41). Flat
across both levels, setup has +44.6 ps and hold +8.0 ps in the ``func``
mode and +12.4 ps in the ``shift`` mode (checks-6). The flow's own
timing of top-41 read +88.1 ps setup and +10.1 ps hold.

8. Hand-off views
=================

``make handoff`` builds both levels of both revisions to GDS and
collects their views in ``build/handoff/REVISION/LEVEL`` (``base`` and
``eco``; ``mqm_top`` and ``mqm_slice``), with a ``SHA256SUMS`` list to
compare a copy with its build. The eco revision's layouts are those of
the ECO B stage on the routed base. The files of each level are given
in the next table, with ``L`` the level's name.

=====================  ================================================
File                   Content
=====================  ================================================
``L.gds``              layout, the top's with the slices' merged in
``L.lef``              abstract, pins and obstructions
``L_slow.lib``         timing view, slow corner
``L_typical.lib``      timing view, typical corner
``L_fast.lib``         timing view, fast corner
``L.v``                routed netlist, the top's with ``mqm_slice`` as a
                       cell
``L.spef``             extracted parasitics of the routed layout
``L.func.sdc``         constraints of the ``func`` mode, written out on
                       the final layout, reading alone
``L.shift.sdc``        constraints of the ``shift`` mode, the same
``L.routed.sdc``       constraints that the router closed with
=====================  ================================================

Each timing view is written from the routed layout and its
parasitics, with the tree latency, under the router's constraints less
their driving cells. The kit has one set of wire parasitics, so one
SPEF serves the three corners in the next table.

=========  =======  =======  ===========
Corner     Process  Supply   Temperature
=========  =======  =======  ===========
slow       SS       0.63 V   100 C
typical    TT       0.70 V   25 C
fast       FF       0.77 V   0 C
=========  =======  =======  ===========

The 88 memories of the slices are the kit's ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeregfile_128x64``, which have no layout.
Their cells in the GDS are empty, and chip-level DRC, LVS and fill must
treat them as black boxes.

The project's constraints count each port budget from the register
nearest the mean clock arrival, which a helper of the sign-off command
finds on the routed layout. The hand-off constraints are those files
read on the final netlist and parasitics with the tree built and
written out again (``scripts/handoff_sdc.tcl``), so every budget names
its reference register with ``-reference_pin`` and the file reads alone;
the collector reads each one again in a fresh session and fails if it
does not. ``build/handoff/eco_scripts`` holds the ECO patches, the ECO
stages and the count script, and the equivalence proof log of each ECO
at each level.

9. Revisions
============

Two revisions of the block ship. Revision ``base`` is the RTL frozen at
``d0d957b``. Revision ``eco`` adds source-port pruning (ECO A) and the
free-node watermark (ECO B), both inside the slice, as changes to the
routed base (specification, section 10). The differences seen by the
chip are given in the next table.

=========================================  ==================================  ===========================================
Item                                       ``base``                            ``eco``
=========================================  ==================================  ===========================================
Top RTL, ports and pins                    sections 1 and 2                    the same
Floorplan, supply straps, clock tree       sections 2 and 3                    the same, at most 2% of a level's
                                                                               instances added or moved
Constraints and port budgets               section 7                           the same
Replica on the packet's own source port    queued                              not queued, no enqueue event, no response
Release of a multicast                     after its last copy's response      after its last copy's response and its
                                                                               last skip, possibly with no response
``WATERMARK`` (slice window 0x3010)        reads zero                          low-water threshold, bits 9:0
``LOW_WATER`` (slice window 0x3014)        reads zero                          sticky flag, write 1 to clear
``ID`` (top 0x0000)                        0x4D514D01                          0x4D514D01
Hand-off views                             ``build/handoff/base``              ``build/handoff/eco``
=========================================  ==================================  ===========================================

The ``ID`` register is in the top, so software cannot tell the
revisions apart by it. A non-zero value written to bits 9:0 of
``WATERMARK`` reads back in revision ``eco`` and reads zero in
``base``. The
register and reset behaviour of revision ``eco`` is given in the
interface specification, section 7.

10. Speed grades
================

A faster part of the chip takes the block's 900 MHz grade: the same
RTL of both revisions, outline, pins and pin order, macros, supply
straps and clock structure, closed at 1.111 ns (specification, section
14). Each level's signal pins are fixed, before the pin placer runs,
at the places and on the layers of release 1.0's layout
(``flow/mqm_slice/pins_1_0.tcl`` and ``flow/mqm_top/pins_1_0.tcl``,
generated from release 1.0's build), as they are at 850 MHz, and the
project checks of both grades hold the routed layouts of both
revisions to them (``make check-pins``). A level's LEF thus has the same outline and
pins at both grades (the slice's LEF of the grade is byte for byte
release 1.0's, record g900-4); the layout inside it, the timing views
and the constraints differ. The differences seen by the chip are
given in the next table.

=========================================  ==================================  ===========================================
Item                                       850 MHz (release 1.0)               900 MHz
=========================================  ==================================  ===========================================
``core_clk``, ``axi_clk``                  1.176 ns, 2.352 ns                  1.111 ns, 2.222 ns
Port budgets                               section 7                           section 7 scaled by 1.111 / 1.176
                                                                               (specification, section 14.1)
Outline, pins, pin order, supply pins      sections 1 and 2                    the same (signal pins fixed at release
                                                                               1.0's places)
Sign-off configurations                    ``mqm_slice``, ``mqm_top`` and      ``mqm_slice_900``, ``mqm_top_900`` and
                                           their ``_eco`` revisions            their ``_eco`` revisions
Hand-off views                             ``build/handoff``                   ``build/900/handoff``, the same files
=========================================  ==================================  ===========================================

``make handoff`` writes the views of both grades; the 900 MHz ones
come from the grade's build in ``build/900`` (``make signoff-900``
builds it), and their constraints are those of section 7 read with the
grade's period and budgets (``MQM_GRADE=900``).
