=====================================================================
top-6 to top-10: the frozen RTL routed at the top and signed off
=====================================================================

1. Runs
=======

The five runs took the top of the frozen RTL (d0d957b) through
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

4. Figures
==========

The next table compares the runs, from the flow's final report.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         top-6       top-7       top-8       top-9       top-10
=============================  ==========  ==========  ==========  ==========  ==========
Setup WNS, SS                  +41.2 ps    +60.6 ps    +73.1 ps    +65.1 ps    +45.0 ps
Hold WNS, FF                   +4.6 ps     +7.3 ps     +12.3 ps    +2.8 ps     +4.8 ps
Tree latency, latest sink      --          --          551.3 ps    595.4 ps    551.3 ps
Global route overflow          1,835       2,840       2,793       2,545       2,785
Router markers                 0           0           0           0           0
Cells                          63,030      63,593      64,011      64,376      64,000
Cell area, um2                 8,745.9     8,835.4     8,760.0     8,808.9     8,762.8
=============================  ==========  ==========  ==========  ==========  ==========

Overflow is the total of the final congestion table of global routing,
in tracks over the adjusted capacity with free tracks left. The tree
latency is the tree builder's, with each slice pin carrying the slice's
own insertion delay. Hold repair inserted about 9,800 buffers after the
tree and 4,400 after global routing in each run, about a fifth of the
top's cells, with a hold margin of 30 ps.
