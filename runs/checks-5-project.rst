=====================================================================
checks-5: the project's checks on b815163's layouts
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` of ``b815163`` ran
``make check-project`` on the base's sign-off runs (slice-14, top-39)
and ``make check-project-eco`` on the eco revision's layouts after its
sign-off runs (record signoff-2). Idle power is now judged at SS with
the sign-off runs' SS parasitics in the base and the flow's extraction
in the eco revision, and the pin check runs at both grades. The base
passed 6 of 7 and the eco revision 5 of 7:

=====================  ========================================  ========================================
Check                  Base                                      Eco
=====================  ========================================  ========================================
slvt                   slice 1.6%, top 9.8%                      slice 1.8%, top 9.9%
four-state             16 runs, no unknown                       FAIL: ``test_mode_groups``, see below
scan shift             4 and 36 chains flushed                   4 and 36 chains flushed
flat timing            +44.6 ps setup, +7.7 ps hold              +12.8 ps setup, +10.3 ps hold
shift, flat            +691.0 ps setup, +11.7 ps hold (FF)       +685.8 ps setup, +11.8 ps hold (FF)
clock tree             580.0 ps insertion, 46.1 ps skew          571.4 ps insertion, 47.0 ps skew
idle power, SS         FAIL: slice 8.9%, top 18.0%               FAIL: slice 8.9%, top 17.7%
pins                   324 and 871 at release 1.0's places       324 and 871 at release 1.0's places
=====================  ========================================  ========================================

.. code-block:: text

   FAIL  idle_power  idle over full-load standard-cell power at SS: mqm_slice 8.9%, mqm_top 18.0% (at most 15%)
   FAIL  four_state  ... runs not passed: (the simulator's runner failed) test=test_mode_groups

The eco revision's ``test_mode_groups`` read 271 copies against the
272 that the run expected: one of its random source ports named a
replica of the group, and ECO A pruned that copy as it should. The run
now sends from a port of pipe 0, which no replica of this pipe names
(``262dd03``). On the eco revision's sources all 16 runs then pass in
Verilator and in the four-state simulator; the check itself was not
run again on these layouts.

The top's idle ratio misses the 15% of the requirements at SS. The
typical corner read 13.1% on release 1.0's top (checks-4); at 100 C a
quarter of the top's idle window is leakage. Two attempts at the
threshold step are described in record signoff-2; neither is in the
flow.
