=====================================================================
top-20 to top-36: clock tree margins for the ECOs
=====================================================================

1. Cause
========

The latest register of the hierarchy was 6 ps inside the 595 ps
insertion limit in top-12 (checks-2, flat across both levels at the
slow corner with the 5% late derate), and both ECOs add flops on
existing leaves. With the hold margin at 10 ps (top-14) the same
check read 616.1 ps and 100.2 ps of skew, and failed: the top's own
registers came 56 ps after the slices' on average, and the gate of
``u_admission.input_lane[1]`` stood 82 um from its registers behind a
251 um net.

The tree's trunk runs from the clock port at the west end of the spine
to the die center and on to the slices and the spine's gated groups,
eight to thirteen BUFx12 levels deep. The tree builder prices the
trunk by the layers it will route on, M4 to M7, and M4 is the spine's
most crowded layer.

2. Fixes
========

The flow's figures of each run are given in the next table: the tree
builder's latency range before repair, and the flat check's insertion
and skew of ``scripts/check_flat.py clock-tree`` on the flow's own
extraction.

========  ====================================  ===============  =========  ======
Run       Change                                Tree latency     Insertion  Skew
========  ====================================  ===============  =========  ======
top-14    BUFx12 tree on M4 to M7               290 to 582 ps    616.1 ps   100.2
top-20    BUFx12, BUFx16f and BUFx24            237 to 522 ps    559.1 ps   81.8
top-26    and every clock gate moved beside     300 to 584 ps    599.6 ps   71.1
          its registers, cells swelled (60%)
top-29    gates left where placed               289 to 577 ps    637.8 ps   108.6
top-30    and the tree on M5 to M7              200 to 485 ps    537.4 ps   86.1
top-31    top-30 without swelling cells         234 to 510 ps    526.6 ps   72.2
top-33    top-30 with a fifth of M2 in          200 to 485 ps    533.0 ps   83.8
          reserve
top-35    and the port buffers after the tree   200 to 485 ps    see below
========  ====================================  ===============  =========  ======

The port buffers of top-35 were put back after the tree (section 3),
so its tree is top-33's cell for cell. Its flat figures are those of
the project's checks in the README.
========  ====================================  ===============  =========  ======

- Larger buffers (top-20) drive the trunk's long wires in fewer
  levels, and took 60 ps off the top's registers.
- Moving each clock gate to the mean place of its registers (top-26)
  shortened the gated subtrees but lengthened the trunk to reach them,
  and the tree came out later. It was dropped, since the repair on the
  routed layout (record top-13) now takes the hold misses it was meant
  to cure.
- Swelling cells to relieve the spine's two crowded clusters (record
  top-15) spread the spine and lengthened the tree by 20 to 50 ps.
- With the tree routed on M5 to M7 (``MIN_CLK_ROUTING_LAYER``), where
  M5 and M7 carry under a tenth of their tracks, the builder sizes the
  trunk for their lower resistance, and the latency fell by about
  90 ps. The trunk is also clear of M4, where the spine's buses
  crowd.

3. Port buffers
===============

Sign-off's electrical check of a clean ``make signoff`` at 5d9b1f1
found five AXI inputs (``axi_awaddr[5]``, ``[6]``, ``[8]``, ``[11]``
and ``axi_araddr[7]``) whose pins met logic with no port buffer, and
two port buffers whose input slew was 0.36 ns against 0.32 ns. The
placer's timing passes had taken the buffers off in global placement.
Putting them back before repair (top-34) changed the placement and the
tree, which came out 40 ps later. They are now put back after the tree
is built, beside their pins, and the repair after the tree takes their
wires. The run also found the slices released from their locked
status by the repair on the routed layout, which the placement check
failed; that step now restores only what it locked.

The whole sign-off run of top-35 then failed two items. One input,
``adm_valid[1]``, missed hold by 0.3 ps at the fast corner: the flow's
final report had it at +10 ps, and paths from the ports lose more than
those inside between the flow's extraction and sign-off's. One AXI
input's buffer, ``input401``, read 0.352 ns of slew against 0.32 ns:
the north ports reach their buffers in the spine over some 185 um of
M7 above the slices, since no row lies nearer to them.

A trial (top-36) lowered the data inputs' minimum delay by 15 ps in
the flow's constraints once the tree is built, and routed the north
port nets at three times the M7 spacing. Sign-off's slack check then
passed (36 of 36 items), but the wider spacing made the north wires
longer and 13 buffer inputs broke the slew limit, the worst at
0.434 ns. The trial is not in the committed flow. The input margin is
the fix for the hold miss, and the slew needs the north ports' buffers
nearer their pins, for example in rows along the die's north edge.

4. Margins entering the ECOs
============================

top-33's settings are those of the final sign-off run, whose figures
the README gives. The margins that the flow measured on top-33 are
these:

- insertion 533.0 ps, 62.0 ps under 595 ps, and skew 83.8 ps, 16.2 ps
  under 100 ps, on top-33's extraction (the final run's are in the
  README);
- setup +56.3 ps at the slow corner and hold +10.0 ps at the fast
  corner on the top's extracted layout (top-33);
- the slice: setup +46.9 ps and hold +4.9 ps at sign-off (slice-11).

The top's registers still come about 36 ps after the slices' on
average (501 against 465 ps in top-33), which sets most of the skew.
The slice's hold margin is the thinnest figure, since a block's hold
reads a few ps worse in flat timing than alone.
