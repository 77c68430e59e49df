=====================================================================
top-14 to top-35: congestion at the top
=====================================================================

1. Where it was
===============

top-12's final global route overflowed 4,173 gcell edges, and the
detailed router cleared them only by detours. With the hold margin at
10 ps (top-14, record top-13) the count fell to 1,970, since some
10,000 fewer buffers sat in the spine. The final table of top-14 put
it on the horizontal layers only::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1243374        288424           23.20%             2 /  0 / 479
    M4             1063029        335099           31.52%             2 /  0 / 1098
    M5              927275         63633            6.86%             0 /  1 /  1
    M6              740034        238308           32.20%             2 /  0 / 378
    M7             2465820        132194            5.36%             0 /  0 /  0

The spine's east-west buses run on M2, M4 and M6, while M5 and M7 carry
under a tenth of their tracks, so the M7 straps over the slices were
not the cause. ``scripts/congestion_map.py`` draws the congestion
report's cells over the floorplan. In every run they gathered in two
places, each about 40 um wide: beside the channel between slices 0 and
1 in the upper half of the spine, and beside the channel between
slices 2 and 3 in the lower half. Counting the named registers there
showed the dispatch's unicast FIFOs (1,105 registers, 7,566 cells in
40 x 60 um) at the first and the fan-out table's groups (1,098
registers, 9,853 cells) at the second, against 2,673 cells in the
same area at the middle of the spine. The picture below shows top-15's
final global route: slices in grey, overflowing cells in red.

.. image:: top-15-congestion.png
   :width: 440
   :alt: Overflowing global routing cells of top-15 in the spine

top-33's final global route has no overflowing cell, and top-35's has
two.

2. Fixes
========

Each change was judged at global routing, and the next table gives
the overflow of its final global route. Runs from top-26 on also move
the hold repair (record top-13).

========  ================================================  ========
Run       Change                                            Overflow
========  ================================================  ========
top-14    10 ps hold margin                                 1,970
top-15    M5 straps at 2.16 um in place of 1.08 um          1,677
top-16    placement density 0.45 in place of 0.55           4,228
top-17    spine of 54 um in place of 48 um                  3,002
top-18    M2, M4, M6 reserve 0.15 on top-15                 167
top-19    rails tied to M3 straps in place of M5 stacks     --
top-21    top-15 with the hold repair stopped at margin     1,388
top-22    placer swells cells to a demand of 85%            528
top-23    ... to 75%                                        316
top-24    ... to 60%                                        171
top-25    ... to 50%                                        291
top-26    60%, hold repair moved, tree of larger buffers    147
top-27    and M4, M6 reserve 0.15 in global routing         30
top-28    and M4, M6 reserve 0.10                           7
top-30    and the tree on M5 to M7                          3
top-33    and M2 reserve 0.20                               0
top-34    and buffers restored on five AXI inputs in        1
          placement
top-35    ... restored after the tree, final settings       2
========  ================================================  ========

- The straps (top-15). The spine's rails reach the M5 straps through
  M2-M5 via stacks, and each stack takes M3 and M4 tracks at every
  rail it meets. At half the strap density the M3 and M4 resources
  rose by 5% and the overflow fell by a sixth. The static drop stayed
  at 0.83% (sign-off's ir check on top-15) against 0.855% in top-12,
  since the slices' current through the M7 straps sets it. The M7
  pitch stays at 5.4 um.
- Spreading the spine (top-16, top-17) made it worse: with the cells
  further apart the buses grew longer, and the two hot spots stayed.
- Rails on M3 straps (top-19) would have freed M4 of the stacks, but
  the straps left some cells no legal site and placement failed.
- Swelling cells where routes are crowded (``-routability_target_rc_metric``)
  spread the two hot spots without moving the rest. 60% gave the
  fewest overflows. It lengthened the tree by 20 to 50 ps, which the
  tree on M5 to M7 more than won back (record top-20).
- The reserve. Global routing keeps a quarter of every layer's tracks
  for the detailed router. M4 and M6 hold no cell pins, so a tenth is
  kept there, and a fifth on M2, which holds them. The detailed router
  then had no marker to clean in any of these runs.

top-33 reached zero, but five AXI inputs had lost their port buffers
in placement (record top-20, section 3). Putting them back changed the
final global route by a few cells: top-35, the final layout, ends with
2 overflowing edges on M2 and M4 beside the same hot spot, against
4,173 in top-12. The detailed router closed it with no marker.

3. Open
=======

Zero overflow is not reached in the final layout: its best figure is
2 edges (top-35), and top-33's 0 came without the five port buffers.
The two hot spots come from the RTL's structure: eight FIFOs whose
outputs fan out to every slice, and the fan-out table's 256 counts,
each read by five decrement ports. Placing each unicast FIFO beside its
own slice's pins would thin the first, and was not tried.
