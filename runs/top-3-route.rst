=====================================================================
top-3 to top-5: clock tree, routing and sign-off of the top
=====================================================================

1. Runs
=======

The three runs took the RTL of 069fda3 from the committed flow through
``make report final LEVEL=mqm_top THREADS=8``, in 6 to 8 minutes each
from synthesis to the merged GDS. top-3 read the views of the routed
slice-6, top-4 those of slice-7 and top-5 those of slice-8. From top-4
on, hold is repaired with a 30 ps margin in place of 10 ps (b651720).
All route on M2 to M7, and the GDS holds the slice's own GDS for each
of the eight copies.

2. Clock tree
=============

The tree builder takes each slice clock pin as a sink that carries the
slice view's clock tree path, so the top's registers are balanced to
the slices' registers. In top-3 that path still held the late memories
of slice-6 (370 ps at SS), and the top's registers came out at 709 ps,
about 130 ps after the slices' registers. The ports into the slices
then failed setup::

    -87.4  scan_en                                    u_slice5/scan_en
    -72.5  u_reset_control.slice_rst_n[4]$_DFF_P_/QN  u_slice4/rst_n

With the views of slice-7 the top's registers came to 503 ps, and with
those of slice-8 to 500 ps. The next table gives the arrival at each
level of the routed top-5 at SS, midway between early and late, with
the slice's own figures from slice-8.

====================================  ===================  ==========
Point                                 Arrival, SS          Budget
====================================  ===================  ==========
``clk`` to a slice clock pin          234 to 245 ps        270 ps
Slice pin to the slice's registers    245 to 286 ps        290 ps
``clk`` to the slices' registers      479 to 531 ps        560 ps
``clk`` to the top's registers        484 to 520 ps        560 ps
====================================  ===================  ==========

Across both levels the registers thus span 479 to 531 ps, or 52 ps,
against the 100 ps allowed. The sum is taken from each level's own
report and was not timed flat.

3. Results
==========

The next table compares the three runs.

=============================  ============  ============  ============
Figure                         top-3         top-4         top-5
=============================  ============  ============  ============
Setup WNS, slow corner         -87.4 ps      +42.3 ps      +46.1 ps
Setup TNS, slow corner         -476.1 ps     0             0
Hold WNS, fast corner          -16.3 ps      +13.0 ps      +5.9 ps
Hold TNS, fast corner          -141.9 ps     0             0
Top insertion mean, SS         709.4 ps      502.6 ps      499.5 ps
Top register spread, SS        28.1 ps       36.1 ps       35.7 ps
Top insertion mean, FF         462.1 ps      299.5 ps      294.5 ps
Hold buffers after the tree    3,915         9,241         9,190
Hold buffers at global route   --            4,658         4,112
Global route overflow          542 edges     787 edges     650 edges
Router markers                 0             0             0
Cells                          59,169        63,000        62,132
Cell area                      8,272.8 um2   8,650.9 um2   8,534.8 um2
Utilization                    85.3%         85.5%         85.5%
=============================  ============  ============  ============

Utilization counts the slices as macros. Overflow is the final table
of global routing. The router reports each of those edges over the
adjusted capacity with free tracks left, and the detailed router closed
with no marker. In top-5 the worst setup path runs from a request
FIFO count to ``u_dequeue_route.issue_pointer[0]`` (+46.1 ps), and the
worst hold paths are scan shifts into the multicast FIFO (+5.9 ps),
which the routed layout left under the 30 ps margin. In top-3 the fast
corner missed hold on the AXI address inputs (``axi_awaddr[13]`` at
-9.5 ps), which the larger margin mended.

The 30 ps margin costs some 9,200 hold buffers after the tree and over
4,000 more after global routing. Which paths took them has not been
broken down, and a margin just above the AXI inputs' loss may save
many.

4. Trial with the port buffers kept
===================================

Sign-off found two AXI inputs without a port buffer in top-5 (section
5), because repair after the tree had removed them. With buffer
removal off (83e50b1) a trial top-6 routed with every port buffered,
and gave the figures in the next table. It has not been through
sign-off.

=============================  ============
Figure                         top-6 trial
=============================  ============
Setup WNS, slow corner         +67.4 ps
Hold WNS, fast corner          +13.1 ps
Top insertion mean, SS         513.5 ps
Top register spread, SS        46.4 ps
Hold buffers after the tree    9,355
Hold buffers at global route   3,602
Global route overflow          2,921 edges
Router markers                 0
Cells                          62,612
Cell area                      8,547.5 um2
=============================  ============

Its global route ended with far more edges over the adjusted capacity
(at most 8 tracks short on one edge), although the detailed router
closed without a marker.

5. Sign-off
===========

The whole run of top-5 started once the slice's run had ended and was
stopped after 39 minutes, at the end of the session, while drc, ir,
gatesim, mutants and the timing checks after slack were still running.
The next table lists the verdicts that it had given.

==============  ========  =================================================
Check           Verdict   Failing item and figure
==============  ========  =================================================
placement       PASS
size            PASS
structure       FAIL      constant_output: 22 outputs not listed, such as
                          ``axi_bresp[0]`` and ``eg_rsp_desc[119]``
design          PASS
grid            PASS
crossings       PASS
equiv           PASS
rtl             PASS
parasitics      PASS
electrical      FAIL      slew/func/SS and slew/shift/SS: 1 pin over,
                          ``load_slew6737/A`` at 0.346 ns (at most 0.32);
                          port_buffers: ``axi_awaddr[7]``, ``axi_awvalid``
slack           PASS      36 of 36
corners         PASS
lvs             PASS
macros          PASS
bench           PASS
power           PASS
coverage        PASS
routing         PASS
==============  ========  =================================================

The 22 constant outputs are bits 59:55 of each returned descriptor and
the low bit of ``axi_bresp`` and ``axi_rresp``, which the interface
specification makes zero. They are listed in the configuration from
10f1529. The port buffer miss is mended in the flow (section 4). The
slew miss sits on the input net of ``axi_wdata[1]``, whose first buffer
stands too far from the pin, and is not mended.

6. Open
=======

- A whole sign-off run of the top on the current flow, and a first one
  that reaches drc, ir, gatesim, mutants, levels and record. The levels
  check cannot pass while the slice's own run fails.
- The slew miss on ``axi_wdata[1]``.
- The hold buffers of the 30 ps margin, and the global route overflow
  of the trial with the port buffers kept.
- Flat timing across both levels, and the clock figures across the
  hierarchy by a script of the project's own instead of two reports.
