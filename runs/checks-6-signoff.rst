=====================================================================
checks-6: make signoff of f06da00
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean
checkout of ``f06da00`` into an empty build folder, with an empty
home, in 126 minutes: both levels of both revisions with their ECO
stages, proofs and scan (runs slice-16 to eco5-tb, about 22 minutes),
the two slice runs side by side (20 minutes), the two top runs side by
side (57 minutes) and the project's checks on both revisions (26
minutes). The six DEFs are byte for byte those of slice-15 to eco4-tb
(record signoff-2, sections 7 and 8), so the flow's and the sign-off
command's figures are those given there.

1. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS mqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mqm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off figures, as ``--record`` wrote them to ``runs/signoff.csv``
(unchanged from the runs of signoff-2):

=========================  ============  ============  ============  ============
Figure                     slice         slice eco     top           top eco
=========================  ============  ============  ============  ============
setup, SS                  +44.6 ps      +45.3 ps      +109.2 ps     +62.5 ps
hold, FF                   +9.4 ps       +9.2 ps       +8.0 ps       +7.7 ps
static drop                0.78%         0.78%         0.83%         0.83%
power at full rate         69.6 mW       69.8 mW       575.1 mW      576.4 mW
ECO A, B added or moved    --            195, 113      --            205, 56
=========================  ============  ============  ============  ============

The ECO counts are within their limits (440 at the slice, 1,220 at the
top), and all four ECO stages were proved equivalent.

2. The project's checks
=======================

Both revisions pass 6 of 7. Idle power at SS fails in both:

=====================  ========================================  ========================================
Check                  Base                                      Eco
=====================  ========================================  ========================================
slvt                   slice 1.6%, top 6.3%                      slice 1.8%, top 6.5%
four-state             16 runs, no unknown                       16 runs, no unknown
scan shift             4 and 36 chains flushed                   4 and 36 chains flushed
flat timing            +44.6 ps setup, +8.0 ps hold              +34.2 ps setup, +10.2 ps hold
shift, flat            +691.2 ps setup (SS), +12.4 ps hold (FF)  +671.7 ps setup (SS), +12.6 ps hold (FF)
clock tree             534.7 ps insertion, 42.0 ps skew;         528.6 ps insertion, 41.8 ps skew;
                       axi_clk 499.4 ps, 2.7 ps                  axi_clk 491.8 ps, 2.7 ps
idle power, SS         FAIL: slice 8.9%, top 16.7%               FAIL: slice 8.9%, top 16.4%
pins                   324 and 871 at release 1.0's places       324 and 871 at release 1.0's places
=====================  ========================================  ========================================

.. code-block:: text

   mqm_top    full load   14.328 mW (2091 to 3267 ns)  idle    2.390 mW (6532 to 7002 ns)  ratio  16.7%
   FAIL  idle_power  idle over full-load standard-cell power at SS: mqm_slice 8.9%, mqm_top 16.7% (at most 15%)

The figures of checks-5 were taken on other layouts (slice-14 and
top-39), so the top's SLVT share, insertion and idle ratio differ.

3. What holds the top's idle power
==================================

A scratch timing session on the base top's flow netlist and flow
extraction, with the SS libraries and the idle window's activity,
split the top's 2.40 mW of idle standard-cell power by instance (the
check itself reads 16.3% on that extraction). The 136 buffers of the
root clock net ``clk``, which drives the 260 clock gates, the free
running valid and credit registers and the eight slice clock pins
across the die, take 1.16 mW, 48% of the idle window, and the whole
clock network 63%. Leakage is 28%, and SLVT cells carry 0.41 mW of
it (2,497 buffers and 1,203 gates). The threshold step of record
signoff-2 lowers only the second part. On the flow's extraction it
took the top to 14.5%, while the sign-off parasitics read 0.4 points
more than the flow's extraction on this layout, so even the step's
best trial would not leave the figure clearly under 15% at sign-off.
The rest is the root tree, which runs in every cycle; lowering it
needs fewer, coarser gates near the root or a tree built for power,
and neither was tried. The figure stays on the pending list.

4. Not run
==========

The release runs were not run, and no release is declared on these
layouts. The 900 MHz grade was not made again.
