=====================================================================
signoff-2: release 1.0's layouts made again at the SS corner
=====================================================================

Release 1.0's RTL lost FIFO contents and hung the AXI endpoint with
``test_mode`` high (record testmode-1), its memories were timed with a
10% derate of their typical view, and its idle-to-full power was
measured at the typical corner. This record covers the constraints and
flow changes that followed, the trials that decided them (runs r10-s1
to r10-t3) and the sign-off of both revisions at both levels.

1. Memory derates
=================

The kit's SRAM-threshold cells take a median 1.517 times their typical
delay at SS (0.63 V, 100 C) and 0.701 times at FF (0.77 V, 0 C), over
63,847 delay table points (``scripts/memory_derate.py``). With the
flat 1.05 and 0.95 on top, the memories' delays take 1.60 late and 0.66
early, and their setup checks the late derate; hold checks keep their
typical 50 ps, between the fast corner's 35 and the slow corner's 80
by the same scaling. The read data of a node bank now leaves 348.8 ps
after its clock at SS in place of about 240 ps. On the first trial's
global routes (r10-s1) the worst memory paths kept +82.1 ps (head
memory to the spare count) and +67.1 ps (into a node bank's write
address), and the slice's worst path +25.7 ps:

.. code-block:: text

   310.6  310.6   clock network delay (propagated)
   348.8  659.4 v u_head_ram.u_macro/rd_out[27] (fakeram_256x128)
   ...
          82.1   slack (MET)

2. The slice's route at 850 MHz
===============================

r10-s1 (``e1a807a``) kept release 1.0's flow: its detailed route left
48 markers after the clean-up, at the node banks' pin edges (x = 9.4
and 37.45 um), EOL and short markers between M4 pin wires and the
banks or the straps, and the extractor refused the layout. It is the
symptom the 900 MHz slice had shown once its memory paths were tight
(record g900-2): read-data loads beyond a bank route over it and take
the tracks its pins need. r10-s2 (``61567ae``) takes the grade's
measures at 850 MHz: M5 and M6 strips beside the banks' pin edges,
hold repair that ends at the margin with the kit's hold buffers, hold
and clean-up on the extracted layout, and release 1.0's pins fixed
before the pin placer (both grades; the pin placer would otherwise
place the pins anew).

=======================  ===============  ===============
Figure (flow)            r10-s1           r10-s2
=======================  ===============  ===============
setup WNS, SS            (+25.7, GR)      +31.2 ps
hold WNS, FF             --               +10.3 ps
router markers left      48               0
utilization              --               48.36%
=======================  ===============  ===============

3. Idle power at SS
===================

The project's idle-power check now reads the SS libraries, the slice's
slow view and the sign-off run's SS parasitics, and names the corner.
On r10-s2 and its top r10-t0 (``61567ae``, release 1.0's RTL) it read
8.9% for the slice and 17.4% for the top, against 15%. The top's idle
window spent 63.6%
in the clock network and 27.8% in leakage; the SLVT cells, 7% of the
top's cells, carry about 60% of the top's leakage by the libraries'
mean state values.

.. code-block:: text

   Group                    Internal    Switching      Leakage        Total
   Sequential           2.765915e-04 9.230005e-07 3.711408e-05 3.146286e-04  12.7%
   Combinational        2.260539e-06 4.378905e-06 5.782581e-04 5.848976e-04  23.7%
   Clock                8.862308e-04 6.134154e-04 7.086647e-05 1.570513e-03  63.6%
   Total                1.165082e-03 6.187173e-04 6.862244e-04 2.470024e-03 100.0%

``flow/common/route_power.tcl`` raises, on the extracted routed top,
each SLVT or LVT cell outside the clock network to RVT, or else LVT,
where every path through it keeps a setup margin, before hold repair.
The kit's thresholds share outlines and pins, so no cell moves and no
wire changes. The figures are those of the flow and of the check on
the flow's extraction (``POWER_STAGE=final``):

==============================  ==========  ==========  ==========  ==========
Figure                          r10-t0      r10-t1      r10-t2      r10-t3
==============================  ==========  ==========  ==========  ==========
RTL                             release     mended      mended      mended
setup margin of the step        --          --          20 ps       35 ps
cells raised                    --          --          9,673       9,441
top setup WNS (flow)            +86.0 ps    +49.7 ps    +8.9 ps     +21.9 ps
top hold WNS (flow)             +10.1 ps    +10.1 ps    +10.2 ps    +10.2 ps
top idle over full load, SS     17.4%       not run     14.4%       14.5%
==============================  ==========  ==========  ==========  ==========

The 35 ps margin was kept: the 20 ps one left +8.9 ps after hold
repair and the route's clean-up.

4. The ECO stages on the new base
=================================

On ``6446806``'s base the slice's ECO A stage read -32.7 ps, from
``slice_id[0]`` to ``candidate_skip`` and from ``candidate_valid`` to
the spare count, the paths that the 900 MHz grade had met with the eco
revision's exception on ``slice_id`` and the repair of its own cones;
both now hold at 850 MHz, and the slice's stages then read +35.1 and
+33.5 ps with 192 and 113 cells added or moved (limit 440 by the
count's own base). The top's ECO A stage began at -290.6 ps into the
pick's ``grant_toggle``: the base slice's view gives ``spare_out`` no
timing arc, so the pick's cells looked slack and the threshold step
had raised them. With the 20 ps margin of the 900 MHz grade, which put
4,114 endpoints of the compressed base under it, the stage freed 4,905
cells and added or moved 1,912 against a limit of 1,242. The 237 cells
that ``spare_out`` drives up to the next registers now keep their
threshold, and the 20 ps margin applies at 900 MHz only (``41a5920``).

On that base the stage began at -221.6 ps and still found 2,174
endpoints under zero, and added or moved 1,266 cells against 1,242
(1,137 of them buffers of its repairs). The ECO stages repair setup on
wires estimated from placement, and on that estimate the base read
-81.0 ps with 2,157 endpoints under zero, against +21.9 ps on the
extracted layout: the threshold step had brought thousands of paths
to its margin on the extracted layout, up to 103 ps better than the
estimate. The skip report's path itself starts with 549.0 ps from the
slice's clock pin to ``spare_out[8]`` into 36.5 fF of the top's
unbuffered wire (340.1 ps of slew), since the base's top sees a
constant there:

.. code-block:: text

   286.6  286.6   clock network delay (propagated)
   549.0  835.6 ^ u_slice0/spare_out[8] (mqm_slice)
   184.8 1020.4 ^ rebuffer13157/Y (BUFx3_ASAP7_75t_R)
   ...
        -265.8   slack (VIOLATED)

The threshold step now keeps its margin on the placement estimate
(``46be305``).

5. The layouts and sign-off of b815163
======================================

Without the threshold step (``b815163``) the base top reads +49.7 ps
in the flow, and the top's ECO A stage begins at -220.7 ps into the
pick, frees 267 cells of 132 failing paths and reads +10.0 ps. The
layouts of both levels and both revisions were made by
``make signoff-layouts`` of ``2afb74f`` from a clean checkout in 21
minutes; ``2afb74f`` has ``b815163``'s flow settings, and
``make signoff SIGNOFF_FLAGS=--record`` of ``b815163`` then ran in that
build folder without remaking a stage. The runs of the flow:

=========  ==========  ========  =======  ========  ========  =======  ===========
Run        Stage       WNS ps    Hold ps  Area um2  Cells     Util.    Added/moved
=========  ==========  ========  =======  ========  ========  =======  ===========
slice-14   routed      +31.2     +10.3    2,968     22,009    48.36%   --
eco3-sa    ECO A       +35.1     +10.5    2,981     22,112    48.43%   192 of 440
eco3-sb    ECO B       +33.5     +10.2    2,991     22,191    48.50%   113 of 440
top-39     routed      +49.7     +10.1    8,797     62,099    --       --
eco3-ta    ECO A       +10.0     +10.1    8,813     62,289    --       199 of 1,242
eco3-tb    ECO B       +8.7      +10.2    8,820     62,372    --       83 of 1,242
=========  ==========  ========  =======  ========  ========  =======  ===========

All four stages were proved equivalent to their RTL, and scan shifted
through every chain of both levels. The DEF md5 sums are: slice base
``e4a6989ae172b467327e5746fe5c92a4``, top base
``da6a53ce619b72a1ff40499348ea63d7``, slice ECO A
``aa4140f463db42952214549eae120d04``, slice ECO B
``02f8125f4e539a71420ce0e4d77fbbc5``, top ECO A
``6445ee1dbf5df5bc548bace9f127dde3``, top ECO B
``ab0a32cfc4c3b0b24c6faada891244d6``.

Both slice runs failed one item of the electrical check, every other
check passing (27 in the base, 28 in the eco revision):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 156 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_wdata[14], cfg_wdata[7]
   SIGNOFF FAIL mqm_slice (not signed off): 27 passed; failed: electrical; ...

=========================  ======================  ======================
Figure (sign-off)          slice-14                slice-eco-2
=========================  ======================  ======================
setup, SS                  +44.6 ps                +45.2 ps
hold, FF                   +9.4 ps                 +9.2 ps
power at full rate         69.65 mW                69.80 mW
static drop                0.78% VDD, 0.74% VSS    0.78% VDD, 0.74% VSS
clock slew, TT             28.3 ps                 28.3 ps
=========================  ======================  ======================

The memories' paths on slice-14's extracted layout
(``scripts/memory_paths.tcl`` on the run's netlist and parasitics):

.. code-block:: text

   SS MEMORY-PATH from_memories max 75.3 ps u_head_ram.u_macro/rd_out[11] -> u_config.mc_drops[11]$_SDFFE_PP0P_/D
   SS MEMORY-PATH into_memories max 249.2 ps uc_valid_q$_SDFF_PP0_/QN -> u_node_memory.u_bank0.u_macro/wen_in
   SS MEMORY-PATH into_memories min 130.8 ps mc_group_q[9]$_DFF_P_/QN -> u_head_ram.u_macro/addr_in[6]
   FF MEMORY-PATH into_memories min 23.4 ps mc_group_q[9]$_DFF_P_/QN -> u_head_ram.u_macro/addr_in[6]

The hold into the memories at SS keeps +100.8 ps against the 80 ps
that the slow scaling would give their hold check.

6. Port buffers
===============

The setup repair's logic rebuild had joined ``cfg_wdata[7]`` and
``cfg_wdata[14]`` straight to AO22 cells (``remap3537``,
``remap3538``). From ``f0eb5ef`` the slice's step on the extracted
routed layout puts a BUFx2 at each input port whose net reaches gates
past buffers, hold buffers, registers and clock gates. A first version
that counted only BUF cells as buffers gave 154 ports a buffer; the
kept one gave exactly the two. In a trial of the slice it routed with
no marker and kept the flow's +31.2 ps setup and +10.3 ps hold, and
``signoff run signoff/mqm_slice.toml --only lock,electrical,slack`` on
it passed all three (13 of 13 electrical items, setup +44.6 ps and hold
+9.4 ps).

7. The slice of f0eb5ef
=======================

The slice of ``f0eb5ef`` was made from a clean checkout into an empty
build folder (slice layout, views and both ECO stages, run slice-15 to
eco4-sb), and both slice configurations then ran with ``--record``
beside the tops' runs of ``b815163`` at four threads each:

.. code-block:: text

   SIGNOFF PASS mqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mqm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ======================  ======================
Figure (sign-off)          slice-15                eco4-sb
=========================  ======================  ======================
setup, SS                  +44.6 ps                +45.3 ps
hold, FF                   +9.4 ps                 +9.2 ps
port buffers               0 ports without         0 ports without
power at full rate         69.65 mW                69.80 mW
static drop                0.78% VDD, 0.74% VSS    0.78% VDD, 0.74% VSS
ECO A, B added or moved    --                      195 and 113 (limit 440)
=========================  ======================  ======================

Both ECO stages were proved equivalent and scan shifted through the
slice's four chains in both revisions. The DEF md5 sums: base
``4a0e37e8a9bc5abe8e54afb41745ebb6``, ECO A
``2de804cbfd2adb1d915741e354abe5d5``, ECO B
``6fc3528910ad613e36efcde4e3337903``.

8. The top of f0eb5ef
=====================

The top was then made again on that slice in the same build folder
(top-40 to eco4-tb, 18 minutes with its ECO stages, proofs and scan),
and both top configurations ran with ``--record``:

.. code-block:: text

   SIGNOFF PASS mqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ======================  ======================
Figure                     top-40                  eco4-tb
=========================  ======================  ======================
setup, SS (flow)           +88.1 ps                +51.6 ps
setup, SS (sign-off)       +109.2 ps               +62.5 ps
hold, FF (sign-off)        +8.0 ps                 +7.7 ps
static drop                0.80% VDD, 0.83% VSS    0.80% VDD, 0.83% VSS
power at full rate         575.1 mW                576.4 mW
ECO A, B added or moved    --                      205 and 56 (limit 1,220)
=========================  ======================  ======================

Both top ECO stages were proved equivalent, and scan shifted through
all 36 chains in both revisions. The DEF md5 sums: base
``b2a148782ef5a98943e98f939a4fdec7``, ECO A
``ee67aafcd26452f70d65a1d05b3163bd``, ECO B
``84f443274d4a51f55f06d1efa954f5bc``. The project's checks were not
run on the layouts of ``f0eb5ef``, and they were made by their stage
targets in one clean build folder rather than by one ``make signoff``.
