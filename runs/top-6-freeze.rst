=====================================================================
top-6 to top-12: the frozen RTL routed at the top and signed off
=====================================================================

1. Runs
=======

The seven runs took the top of the frozen RTL (d0d957b) through
``make final LEVEL=mqm_top`` on the views of the routed slice, slice-9
for top-6 and slice-10 for the rest. The RTL adds the skip report pick
and the fan-out table's fifth decrement port, so synthesis gave 39,330
to 39,389 cells against 37,123 before. Each run changed one thing that
the sign-off reports of the run before it called for. top-9 was a
trial in a separate build folder and was not committed.

=======  ===================================================================
Run      Change
=======  ===================================================================
top-6    slew margin of 20% in repair, port buffers kept through repair
top-7    port buffers more than 20 um from their pin put beside it before
         repair, and the test mode net repaired once after the tree
top-8    that repair moved ahead of hold repair
top-9    ``test_mode`` released as a false path in the flow from synthesis on
top-10   ``test_mode`` released as a false path once the tree is built
top-11   M7 supply straps at half the pitch
top-12   each early slice's clock pin buffered after the tree
=======  ===================================================================

2. Slew at the AXI inputs
=========================

The sign-off run of top-5 had found one AXI input over the slew limit,
and ``electrical`` on top-6 found two, each the net from a north-edge
pin to its first buffer in the spine, 183 um away::

    fail slew/func/SS: 23 pins over; worst load_slew7010/A 0.3553 ns
         (at most 0.32), load_slew7045/A 0.3471 ns (at most 0.32)

``load_slew7010`` was the port buffer of ``axi_wdata[12]``, which
global placement had pulled to its logic, so the pin's long wire was
driven from outside the block. The slew margin of top-6 did not help,
since repair left the nets that a port drives as they were (it reported
110 drivers still over the margin, such as ``axi_araddr[10]``). From
top-7 on,
every port buffer more than 20 um from its pin is put beside the pin
before repair (803 of them), and repair buffers the wire behind it.
No AXI input is over the limit in the later runs.

3. Slew at the test inputs of the clock gates
=============================================

The other 21 pins of top-6 were the clock gates' test inputs and the
slices' ``test_mode`` pins. The flow held ``test_mode`` at 0, as both
sign-off modes do, and repair leaves a constant net alone, while
sign-off limits its slew all the same. A repair of that net alone
with its case analysis lifted, after the tree, inserted nothing in
top-7, because hold repair had used up the buffers that repair may
add, and moved ahead of hold repair in top-8 it mended 12 nets but not
the long ones::

    fail slew/func/SS: 21 pins over; worst u_slice1/test_mode 0.3647 ns
         (at most 0.2907), u_clock_divider.u_gate.u_cell/SE 0.3689 ns

The pin sits on the north edge, 187 um from its first buffer. top-9
released ``test_mode`` in the flow's constraints as a false path from
synthesis on, and placement then changed enough to lengthen the tree
from 551 ps to 595 ps at its latest sink, against an insertion limit of
595 ps. top-10 holds it at 0 until the tree is built and releases it
after, so the tree is the same as in top-8, repair after global
routing buffers the net, and the flow's timer found no slew violation
at the slow corner on the extracted layout.

4. Drop at the upper slices
===========================

The whole sign-off run of top-8 passed every check it reached up to
``ir``, which failed::

    fail drop/VSS: 1.5856 % (at most 1.5), 11.1 mV at u_slice3 (380.25, 313.443)

VDD read 1.41%. The drop is the current of the upper slices carried on
the M7 straps from the die edges, which stood 10.8 um apart. top-11
halves their pitch, and the sign-off run of top-12 read 0.85% on both
rails. The run of top-8 was stopped in its DRC step once top-12 was
ready, so its DRC, level and record checks have no verdict.

5. Skew across the hierarchy
============================

The project's flat clock check read 605.0 ps of insertion and 129.8 ps
of skew on top-8, and 584.1 ps and 105.9 ps on top-11, against 595 ps
and 100 ps. The M7 change had moved placement and with it the tree.
In both, the tree reached the slices of the east column (``u_slice3``
and ``u_slice7``) about 50 ps after the others, and the top's own
registers came about 60 ps after the slices' on average, with the
fan-out table's gated groups latest. top-12 buffers the clock pin of
each slice that arrives more than 8 ps before the latest slice's, ahead
of repair. One BUFx4 added about 70 ps, so six slices got one buffer
each and ended 10 to 29 ps after the east column. Flat timing of
top-12 on the flow's extraction read 581.6 ps and 81.7 ps, and on the
sign-off extraction 589.0 ps and 82.5 ps (checks-2).

6. Figures
==========

The next table compares the runs, from the flow's final report.

=============================  ========  ========  ========  ========  ========  ========  ========
Figure                         top-6     top-7     top-8     top-9     top-10    top-11    top-12
=============================  ========  ========  ========  ========  ========  ========  ========
Setup WNS, SS, ps              +41.2     +60.6     +73.1     +65.1     +45.0     +35.3     +24.2
Hold WNS, FF, ps               +4.6      +7.3      +12.3     +2.8      +4.8      +12.3     +13.2
Tree latency, latest sink, ps  --        --        551.3     595.4     551.3     575.0     575.0
Global route overflow          1,835     2,840     2,793     2,545     2,785     3,554     4,173
Router markers                 0         0         0         0         0         0         0
Cells                          63,030    63,593    64,011    64,376    64,000    63,723    63,295
Cell area, um2                 8,745.9   8,835.4   8,760.0   8,808.9   8,762.8   8,794.2   8,739.6
=============================  ========  ========  ========  ========  ========  ========  ========

Overflow is the total of the final congestion table of global routing,
in tracks over the adjusted capacity with free tracks left; the halved
M7 pitch raised it, and the router still closed without a marker. The
tree latency is the tree builder's, with each slice pin carrying the
slice's own insertion delay, before the slice pins are buffered. Hold
repair inserted about 9,800 buffers after the tree and 4,400 after
global routing in each run, with a hold margin of 30 ps. top-12 was run
again from its committed settings in a separate folder and gave the
same DEF and netlist, byte for byte.

7. Sign-off of top-12
=====================

The whole run of top-12 with ``--record`` (figures in
``runs/signoff.csv``) took 95 minutes, most of it in DRC, and gave::

    SIGNOFF PASS mqm_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Before it, the slices' spare outputs were listed as static crossings
(0b96a83). The run of top-8 had taken them as asynchronous sources of
the skip pick, since the base slice drives them low and its view has
no arc to them. The main figures are given in the next table.

========================  ===========================================================
Figure                    Value
========================  ===========================================================
Setup slack, SS           +39.1 ps, ``u_fanout_table.issued_tag[2]`` to ``scan_pointer[7]``
Hold slack, FF            +22.4 ps in the functional mode, +14.9 ps in shift
Clock latency, SS         537 ps at the top's registers (mean)
Clock skew                37.2 ps at the top's registers, port skew 20.2 ps
Static IR drop            0.855% on VDD, 0.848% on VSS (limit 1.5%)
DRC                       no violation in 361 of 1,804 windows, beyond the 13 rules
                          that stock blocks break too
Power, workload           574.5 mW, of which macros 557.9 mW (estimates)
Cell area                 8,691.9 um2 in 61,659 placed cells
Outline                   434.81 x 408.24 um
Synthesized cells         39,322 of the top's own
Coverage                  lines 98.6%, branches 96.6%
Mutants                   28 of 30, and 19 of 20 in control logic
========================  ===========================================================

The slices are timed by their Liberty views here. Flat timing across
both levels is the project's check (checks-2). The DRC deck ran on a
draw of windows, as the command does for a die of this size.

8. Open
=======

The mutant draw left three survivors. Mutant 22 holds the skip pick's
``found`` at 1 in the logic of ``skip_valid``. No port of the base can
show it, because the slices drive the skip reports low, and the unit
testbench of the skip path fails on it in all 14 runs
(``skip_valid 1 with grant flips 00000000``). Mutant 6 holds
``walker_idle`` at 0 in slice 7's root clock gate enable, which keeps
that clock running and costs only power. Mutant 98 keeps slice 1's
free list pool (``pool_valid``, ``search_group``, ``free_count``) out
of the core reset. The resets run does not catch it, and it needs a
better test.

Hold repair spends about a fifth of the top's cells. The latest
register of the hierarchy is 6 ps inside the insertion limit (checks-2).
