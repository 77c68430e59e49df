=====================================================================
slice-5: placed slice with the test inputs released, and its views
=====================================================================

1. Cause
========

Until slice-4 the flow read the sign-off functional constraints, which
hold ``scan_en`` and ``test_mode`` at 0 by case analysis. The shift
paths from each flop's QN into the next SI, the SE pins and the clock
gates' test inputs were therefore never timed in the flow, and hold
repair could not reach them.

2. Fix
======

The flow now reads ``constraints/mqm_slice.flow.sdc``. It sources the
functional constraints, releases both test inputs and gives them the
780 ps budget of the other slice inputs. ``scan_clk`` is not defined,
so the shift paths are timed at ``core_clk``. Sign-off keeps its own
func and shift constraints. The run took the RTL of 1540a5d through
``make report views THREADS=8`` in 1 min 34 s.

3. Results
==========

The next table compares the run with slice-4.

============================  ==========  ==========
Figure                        slice-4     slice-5
============================  ==========  ==========
Synthesized cells             15,512      15,308
Placed cells                  20,073      20,035
Setup WNS, slow corner        +53.9 ps    +33.2 ps
Worst functional path         +53.9 ps    +69.2 ps
Setup TNS                     0           0
Hold WNS, fast corner         +1.1 ps     +2.1 ps
Congested gcell edges         3 (M6)      2 (M6)
Utilization                   48.2%       48.2%
============================  ==========  ==========

Every one of the 40 worst endpoints is now an SE pin fed from
``scan_en``, at +33.2 to +34 ps, so the released input binds the slice
and its buffer tree fits the budget::

    33.2  scan_en  u_free_list.g_group[8].word[57]$_SDFF_PP1_/SE
    33.3  scan_en  u_free_list.g_group[3].word[57]$_SDFF_PP1_/SE

The worst functional path runs from ``u_walker.candidate_valid`` to
``u_free_list.free_count[10]`` at +69.2 ps. The configuration read
data, which bound slice-4, are no longer among the worst.

4. Views
========

``make views`` wrote ``mqm_slice.lef`` and one Liberty view for each
corner from ``3_place``, each corner in its own session and from the
placed constraints without their 194 ``set_driving_cell`` lines. The
views differ by corner, as the next table shows for three arcs at the
smallest load or slew of each table.

==========================================  ========  ========  ========
Arc                                         slow      typical   fast
==========================================  ========  ========  ========
``clk`` to ``cfg_done``                     188.6 ps  127.1 ps  92.2 ps
Setup of ``uc_valid``                       232.3 ps  158.9 ps  116.8 ps
Minimum period at ``clk``                   1,107 ps  834 ps    698 ps
==========================================  ========  ========  ========

The run was repeated once the head and replica word merge of 1540a5d
had landed. Its views were identical byte for byte to the first run's,
and the top's synthesis key did not change.

5. Not checked
==============

- The clock tree and routing have not been run. The views carry no
  clock latency, and their ``clk`` pin has a minimum pulse width of
  4,117 ps at the slow corner. The timer estimates the unbuffered clock
  net of the placed slice at 1.7 to 1.9 ns, and the flops' pulse-width
  tables at that slope ask for up to 4.7 ns. Views from the routed
  slice (``VIEW_SOURCE=6_final``) will replace them.
- The views keep the 5% derate of the functional constraints, so the
  top, which derates again, times the slice's arcs slightly
  pessimistically.
