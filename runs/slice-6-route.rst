=====================================================================
slice-6 to slice-8: clock tree, routing and sign-off of the slice
=====================================================================

1. Runs
=======

The three runs took the RTL of 069fda3 from the committed flow through
``make final views LEVEL=mqm_slice``. slice-6 and slice-7 share the
placement of slice-5 with ``test_mode`` held at 0 in the flow
constraints, so the placed figures match. The clock tree is built on LVT BUFx12 cells with
M5 wire values, bounded at 30 ps of skew, and repair runs after the
constraints are read again on the built tree. Setup is given at the
slow corner and hold at the fast one, both from the extracted layout
with each corner reading the parasitics itself.

slice-6 hung each memory clock pin on the leaf net of its nearest
register (f8aa88e). slice-7 gives each memory a clock buffer of its own
two levels above that leaf (4b80d3c). slice-8 leaves 1 um between the
two replica memories, which abutted until then (66cee36).

2. Clock tree
=============

A first tree on RVT BUFx12 cells reached 383 to 404 ps at SS with 21 ps
of skew, well over the 290 ps that the slice may spend. The same tree
on LVT BUFx12 cells, which the next table compares with SLVT, was kept.

==================  ===============  =====  ==========
Tree cells          Insertion, SS    Skew   Depth
==================  ===============  =====  ==========
BUFx12, RVT         383 to 404 ps    21 ps  8 to 9
BUFx12, LVT         274 to 289 ps    15 ps  7 to 8
BUFx12, SLVT        236 to 249 ps    14 ps  7 to 8
==================  ===============  =====  ==========

The released ``test_mode`` input put a path of -92 ps on the root clock
gate's test input after the tree, because the input's budget counts
from the registers' mean arrival and the root gate is clocked about
215 ps earlier. ``test_mode`` is constant in both sign-off modes, so
the flow constraints now hold it at 0 as well.

3. Memory clocks
================

In slice-6 the memories came late. Six memory clock pins shared the
leaf net ``clknet_leaf_11``, and the extracted layout read::

    397.8  u_node_memory.u_bank3.u_macro/rclk
    383.0  u_node_memory.u_bank2.u_macro/rclk
    331.9  u_node_memory.data_bank[1]$_DFFE_PP_/CLK

against a register mean of 264 ps. The registers on that leaf saw a
clock slew of 189 ps at the typical corner, and the slice view's
``max_clock_tree_path`` grew to 370 ps at SS. The top balances its
registers to that figure, so its registers were clocked about 130 ps
after the slices' registers (run top-3).

slice-7 gives each memory its own buffer, of the leaf's cell type, fed
two levels above the leaf. Fed one level above, the memories still
came 30 to 50 ps after the registers in a trial, since their clock pins
load the buffer more than a leaf's registers do.

4. Results
==========

The next table compares the three runs.

=============================  ============  ============  ============
Figure                         slice-6       slice-7       slice-8
=============================  ============  ============  ============
Setup WNS, slow corner         +22.8 ps      +19.6 ps      +31.8 ps
Setup TNS, slow corner         0             0             0
Hold WNS, fast corner          +7.5 ps       +10.7 ps      +9.5 ps
Hold WNS, slow corner          +17.9 ps      +32.1 ps      +33.3 ps
Insertion mean, SS             264.2 ps      263.5 ps      268.1 ps
Sink spread, SS                142.0 ps      22.8 ps       41.4 ps
Insertion mean, FF             150.7 ps      150.1 ps      150.8 ps
Sink spread, FF                102.2 ps      19.5 ps       25.9 ps
Hold buffers after the tree    1,377         494           459
Global route overflow          5 edges       3 edges       2 edges
Router markers                 4             1             0
Cells                          22,539        21,926        21,440
Cell area                      3,046.5 um2   2,964.9 um2   2,968.4 um2
Utilization                    49.9%         49.4%         49.4%
=============================  ============  ============  ============

Insertion and spread cover every rising-edge register and memory clock
pin, midway between early and late. Overflow is the final table of
global routing, whose edges the router reports as over the adjusted
capacity with free tracks left, all of them on M6. In slice-7 the worst setup path is the
dequeue input ``deq_queue[3]`` into ``deq_select_q[0]`` (+19.6 ps), and
the worst hold path is ``cfg_wdata[30]`` into its port register
(+10.7 ps).

The one marker left is a spacing fault on M4 at the north-west corner
of ``u_replica_ram1``::

    violation type: Metal Spacing
        srcs: net:_03679_ inst:u_replica_ram1.u_macro
        bbox = (78.8400, 130.8000) - (78.8640, 130.8480) on Layer M4

Rerouting that net alone with two other seeds left it in place, while
the same step cleared the three markers at ``u_bank1`` in slice-6. The
marker sat where ``u_replica_ram0`` and ``u_replica_ram1`` met, and in
slice-8, with 1 um between them, the router closed without one.

5. Sign-off
===========

The whole sign-off run of slice-6 was stopped after 22 minutes, once
the layout was known to be replaced, and that of slice-7 after 30
minutes, in its mutants, for the same reason. The run of slice-8 ended
in 29 min 27 s with::

    SIGNOFF FAIL mqm_slice (not signed off): 26 passed; failed: gatesim, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

The next table lists the verdicts of the three runs. A dash marks a
check that had not ended when the run was stopped.

==============  ========  ========  ========  ====================================
Check           slice-6   slice-7   slice-8   Failing item and figure
==============  ========  ========  ========  ====================================
placement       PASS      PASS      PASS
grid            PASS      PASS      PASS
structure       PASS      PASS      PASS
design          PASS      PASS      PASS
lvs             PASS      PASS      PASS
equiv           PASS      PASS      PASS
rtl             PASS      PASS      PASS
crossings       PASS      PASS      PASS
routing         --        FAIL      PASS      slice-7: rules/Metal_Spacing/M4,
                                              1 marker, ``_03679_`` at
                                              (78.852, 130.824) um
parasitics      PASS      PASS      PASS
electrical      FAIL      PASS      PASS      slice-6: slew/func/SS and
                                              slew/shift/SS, 3 pins over,
                                              ``hold4298/Y`` at 0.425 ns
                                              (at most 0.32)
slack           PASS      PASS      PASS
corners         PASS      PASS      PASS
exceptions      PASS      PASS      PASS
constrained     PASS      PASS      PASS
clocks          FAIL      PASS      PASS      slice-6: slew/func/TT and
                                              slew/shift/TT, 42 of 3,614 pins
                                              over, ``data_bank[1]`` at
                                              189.2 ps (at most 60)
sdc             PASS      PASS      PASS
coverage        PASS      PASS      PASS
macros          PASS      PASS      PASS
bench           --        PASS      PASS
power           --        PASS      PASS
drc             --        PASS      PASS
ir              --        PASS      PASS
gatesim         --        FAIL      FAIL      0 of 24 items
mutants         --        --        PASS      5 survivors noted
record          --        --        ERROR     no row in ``runs/signoff.csv``
==============  ========  ========  ========  ====================================

The clock slew misses of slice-6 were the memory-loaded leaf of section
3, and the electrical misses were hold buffers on that part of the
tree. The routing miss of slice-7 is the marker of section 4.

The sign-off figures of slice-8 are +45.1 ps setup and +9.6 ps hold,
69.7 mW of power, 2,887.5 um2 of cell area and 164,490 um of wire.

The gate-level runs fail in every test from the first cycle, on both
the synthesized and the final netlist, when the registers start from
random values::

    BENCH FAIL cycle 1: enqueue event 1 for queue 7, which was given only 0 nodes
    BENCH FAIL cycle 1: response on lane 0 with tag 28 matches no request

The same 24 runs pass from an all-ones start, and the RTL bench passes,
so the miss follows the start state, not the layout. Its cause has not
been found. The record check needs a whole run with ``--record``, which
did not fit in this session.

6. Open
=======

- A whole run of slice-8 with ``--record``, and its row in
  ``runs/signoff.csv``.
- The gate-level runs of section 5.
- The memories' clock pins are balanced to the registers by one buffer
  each, which the flow places by script. A tree builder that treats
  them as register sinks would make that step unnecessary.
