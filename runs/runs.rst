=====================================================================
Runs
=====================================================================

Every run that decided something has a line in the next table and a
record beside this file. Setup slack is taken at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and hold at the fast corner. Placed runs
use ideal clocks and a trial global route of the placed cells, whose
overflow counts gcell edges over capacity. Routed runs use the built
tree and the extracted layout, their overflow is the final table of
global routing, and DRC counts the router's markers. Area is the
standard-cell area, taps included, and cells count every instance but
the macros and filler cells. From slice-5 and top-2 on, the flow times
``scan_en`` as a free input, and from slice-6 on ``test_mode`` is held
at 0. The top's figures rest on the slice's views of the run named in
its record, slice-11's from top-14 on. Trial runs of top-13 to top-32
ran from changed copies of the committed flow, which their records
describe. top-32 ran top-33's settings on four threads in place of six
and gave the same layout figures. slice-12 is the slice of
``make signoff`` from a clean checkout of 5d9b1f1, whose DEF and views
are byte for byte those of slice-11; slice-13 and top-38 are those of
``make signoff`` from a clean checkout of c80cf4a, byte for byte
slice-12 and top-37. The ECO rows (``eco2``) are the stages of
``make eco`` on that base; their overflow is not read, since the
stages route incrementally. The commits named for runs r10-s1 to
eco4-tb, and in records testmode-1, signoff-2 and checks-5, are trees
of a working branch that the history does not keep; their changes are
in ``400ca72`` to ``f06da00``. slice-16 to eco5-tb are the layouts of
``make signoff`` from a clean checkout of ``f06da00``, byte for byte
slice-15 to eco4-tb (record checks-6).

=========  =========  ==========  ======  ======  ======  ========  ===  ========  ======  ==================
Run        Level      Stage       WNS ps  TNS ps  Hold    Overflow  DRC  Area um2  Cells   Commit (RTL, flow)
=========  =========  ==========  ======  ======  ======  ========  ===  ========  ======  ==================
slice-1    mqm_slice  placement    +80.3     0.0    +2.8         1  --     2,739   19,883  d54d5b4, 02c1ccc
slice-2    mqm_slice  placement    +82.6     0.0    +1.8         5  --     2,740   19,829  d54d5b4, c13806e
slice-3    mqm_slice  placement    +51.1     0.0    -1.8         0  --     2,766   19,820  c9cb180, 4d53848
slice-4    mqm_slice  placement    +53.9     0.0    +1.1         3  --     2,768   20,073  396bb6a, ddb05f1
top-1      mqm_top    synthesis   -283.0      --      --        --  --        --   37,335  6e8defc, 02c1ccc
slice-5    mqm_slice  placement    +33.2     0.0    +2.1         2  --     2,773   20,035  1540a5d, 0571c48
top-2      mqm_top    placement    -18.0   -41.7   +12.0       567  --     7,077   44,937  069fda3, 0571c48
ci-1       mqm_slice  global pl.      --      --      --        --  --        --       --  1540a5d, 0571c48
slice-6    mqm_slice  routed       +22.8     0.0    +7.5         5   4     3,047   22,539  069fda3, f8aa88e
slice-7    mqm_slice  routed       +19.6     0.0   +10.7         3   1     2,965   21,926  069fda3, 4b80d3c
slice-8    mqm_slice  routed       +31.8     0.0    +9.5         2   0     2,968   21,440  069fda3, 66cee36
top-3      mqm_top    routed       -87.4  -476.1   -16.3       542   0     8,273   59,169  069fda3, f6a23fe
top-4      mqm_top    routed       +42.3     0.0   +13.0       787   0     8,651   63,000  069fda3, b651720
top-5      mqm_top    routed       +46.1     0.0    +5.9       650   0     8,535   62,132  069fda3, 66cee36
slice-9    mqm_slice  routed       +35.9     0.0    +6.9         9   3     2,994   22,179  d0d957b, 76f9f22
slice-10   mqm_slice  routed       +36.2     0.0    +6.6         9   0     2,994   22,179  d0d957b, a1578a9
top-6      mqm_top    routed       +41.2     0.0    +4.6     1,835   0     8,746   63,030  d0d957b, c1fee8f
top-7      mqm_top    routed       +60.6     0.0    +7.3     2,840   0     8,835   63,593  d0d957b, be57a92
top-8      mqm_top    routed       +73.1     0.0   +12.3     2,793   0     8,760   64,011  d0d957b, f9214f7
top-9      mqm_top    routed       +65.1     0.0    +2.8     2,545   0     8,809   64,376  d0d957b, trial
top-10     mqm_top    routed       +45.0     0.0    +4.8     2,785   0     8,763   64,000  d0d957b, 1716af3
top-11     mqm_top    routed       +35.3     0.0   +12.3     3,554   0     8,794   63,723  d0d957b, a6fe94f
top-12     mqm_top    routed       +24.2     0.0   +13.2     4,173   0     8,740   63,295  d0d957b, 35495d7
slice-11   mqm_slice  routed       +33.8     0.0    +6.6         0   0     2,990   21,860  d0d957b, a5c8228
top-13     mqm_top    clock tree      --      --      --        --  --        --       --  d0d957b, trial
top-14     mqm_top    routed       +14.5     0.0    -6.1     1,970   0     8,024   55,000  d0d957b, trial
top-15     mqm_top    routed       +69.8     0.0    +2.1     1,677   0     8,177   55,367  d0d957b, trial
top-16     mqm_top    global rt.      --      --      --     4,228  --        --       --  d0d957b, trial
top-17     mqm_top    global rt.      --      --      --     3,002  --        --       --  d0d957b, trial
top-18     mqm_top    global rt.      --      --      --       167  --        --       --  d0d957b, trial
top-19     mqm_top    placement       --      --      --        --  --        --       --  d0d957b, trial
top-20     mqm_top    routed       +53.2     0.0   -14.7     2,071   0     8,134   55,724  d0d957b, trial
top-21     mqm_top    routed       +69.0     0.0    -3.4     1,388   0     7,945   52,808  d0d957b, trial
top-22     mqm_top    global rt.      --      --      --       528  --        --       --  d0d957b, trial
top-23     mqm_top    routed       +68.1     0.0   -15.3       316   0     8,103   53,566  d0d957b, trial
top-24     mqm_top    global rt.      --      --      --       171  --        --       --  d0d957b, trial
top-25     mqm_top    global rt.      --      --      --       291  --        --       --  d0d957b, trial
top-26     mqm_top    routed       +31.6     0.0    -3.4       147   0     8,345   58,008  d0d957b, trial
top-27     mqm_top    global rt.      --      --      --        30  --        --       --  d0d957b, trial
top-28     mqm_top    global rt.      --      --      --         7  --        --       --  d0d957b, trial
top-29     mqm_top    routed       +41.9     0.0    +9.5         3   0     8,117   54,954  d0d957b, trial
top-30     mqm_top    routed       +52.3     0.0    +9.6         3   0     8,025   54,720  d0d957b, trial
top-31     mqm_top    routed       +38.2     0.0   +10.1        15   0     7,880   52,734  d0d957b, trial
top-32     mqm_top    routed       +56.3     0.0   +10.0         0   0     8,034   54,617  d0d957b, trial
top-33     mqm_top    routed       +56.3     0.0   +10.0         0   0     8,034   54,617  d0d957b, 82ee46d
slice-12   mqm_slice  routed       +33.8     0.0    +6.6         0   0     2,990   21,860  d0d957b, 5d9b1f1
top-34     mqm_top    routed       +42.3     0.0   +10.0         1   0     8,028   54,073  d0d957b, trial
top-35     mqm_top    routed       +52.0     0.0   +10.0         2   0     8,010   54,472  d0d957b, f742d36
top-36     mqm_top    routed       +48.0     0.0   +10.1         1   0     8,106   54,905  d0d957b, trial
top-37     mqm_top    routed       +70.1     0.0   +10.2         0   0     8,170   55,888  d0d957b, dbaf739
slice-13   mqm_slice  routed       +33.8     0.0    +6.6         0   0     2,990   21,860  d0d957b, c80cf4a
top-38     mqm_top    routed       +70.1     0.0   +10.2         0   0     8,170   55,888  d0d957b, c80cf4a
eco2-sa    mqm_slice  ECO A         +6.9     0.0   +11.1        --  0       3,000  21,934  eco, e54fb5c
eco2-sb    mqm_slice  ECO B        +33.6     0.0   +11.0        --  0       3,011  22,009  eco, e54fb5c
eco2-ta    mqm_top    ECO A        +52.7     0.0   +10.2        --  0       8,177  55,943  eco, e54fb5c
eco2-tb    mqm_top    ECO B        +52.7     0.0   +10.1        --  0       8,178  55,958  eco, e54fb5c
g900-s7    mqm_slice  routed       +27.7     0.0    +1.2       128  3       2,964  22,046  900, trial
g900-s8f   mqm_slice  routed       +27.0     0.0   +10.2       128  0       2,966  22,108  900, df44098
g900-t1    mqm_top    routed       +67.3     0.0   +10.1         5  0       8,052  53,334  900, df44098
g900-sb    mqm_slice  routed       +27.0     0.0   +10.2       128  0       2,966  22,108  900, 1c554b8
g900-tb    mqm_top    routed        +9.4     0.0   +10.1         1  0       8,133  54,663  900, 1c554b8
g900-sa1   mqm_slice  ECO A       -366.4      --   +10.2        --  0          --      --  900, 248a664
g900-sa2   mqm_slice  ECO A        +30.9     0.0   +10.1        --  0       2,986  22,311  900, 1c554b8
g900-sb2   mqm_slice  ECO B        +31.1     0.0   +10.1        --  0       3,001  22,438  900, 1c554b8
g900-ta2   mqm_top    ECO A        -23.1      --   +10.1        --  0       8,142  54,765  900, 1c554b8
g900-tb2   mqm_top    ECO B        -22.0      --   +10.1        --  0       8,144  54,784  900, 1c554b8
g900-sa3   mqm_slice  ECO A        +30.0     0.0   +10.1        --  0       2,986  22,311  900, de322e4
g900-sb3   mqm_slice  ECO B        +30.2     0.0   +10.1        --  0       3,001  22,431  900, de322e4
g900-ta3   mqm_top    ECO A        +11.6     0.0   +10.1        --  0       8,168  54,819  900, de322e4
g900-tb3   mqm_top    ECO B        +12.1     0.0   +10.1        --  0       8,172  54,863  900, de322e4
g900-s9    mqm_slice  routed        +2.3     0.0   +10.1       121  0       2,943  21,973  900, cc5935f
g900-sa9   mqm_slice  ECO A        +28.0     0.0   +10.1        --  0       2,961  22,131  900, cc5935f
g900-sb9   mqm_slice  ECO B        +32.6     0.0   +10.2        --  0       2,974  22,262  900, cc5935f
g900-t9    mqm_top    routed       +43.4     0.0   +10.1         1  0       8,008  53,709  900, cc5935f
g900-ta9   mqm_top    ECO A        +52.8     0.0   +10.1        --  0       8,024  53,867  900, cc5935f
g900-tb9   mqm_top    ECO B        +52.9     0.0   +10.1        --  0       8,028  53,902  900, cc5935f
g900-s10   mqm_slice  routed       +24.0     0.0   +10.3       126  0       2,914  21,347  900, 4bd021b
g900-sa10  mqm_slice  ECO A        +34.2     0.0   +10.3        --  0       2,932  21,511  900, 4bd021b
g900-sb10  mqm_slice  ECO B        +33.2     0.0   +10.1        --  0       2,945  21,626  900, 4bd021b
g900-t10   mqm_top    routed       +36.0     0.0   +10.1         0  0       8,253  56,311  900, 4bd021b
g900-ta10  mqm_top    ECO A        +21.9     0.0   +10.1        --  0       8,300  56,572  900, 4bd021b
g900-tb10  mqm_top    ECO B        +25.0     0.0   +10.2        --  0       8,303  56,615  900, 4bd021b
g900-sa11  mqm_slice  ECO A        +30.0     0.0   +10.3        --  0       2,930  21,491  900, b3e5876
g900-sb11  mqm_slice  ECO B        +29.8     0.0   +10.1        --  0       2,941  21,569  900, b3e5876
g900-ta11  mqm_top    ECO A        +16.7     0.0   +10.1        --  0       8,281  56,508  900, b3e5876
g900-tb11  mqm_top    ECO B        +20.3     0.0   +10.2        --  0       8,284  56,553  900, b3e5876
g900-t12   mqm_top    routed       +36.0     0.0    +8.4         0  0       8,254  56,311  900, a35f24e
g900-ta12  mqm_top    ECO A        +17.2     0.0   +10.1        --  0       8,281  56,508  900, a35f24e
g900-tb12  mqm_top    ECO B        +20.9     0.0   +10.1        --  0       8,285  56,558  900, a35f24e
r10-s1     mqm_slice  routed          --      --      --        --  48         --      --  e1a807a
r10-s2     mqm_slice  routed       +31.2     0.0   +10.3        --  0       2,968  22,009  61567ae
r10-t0     mqm_top    routed       +86.0     0.0   +10.1        --  0          --      --  61567ae
r10-t1     mqm_top    routed       +49.7     0.0   +10.1        --  0          --      --  e781837
r10-t2     mqm_top    routed        +8.9     0.0   +10.2        --  0          --      --  e781837*
r10-t3     mqm_top    routed       +21.9     0.0   +10.2        --  0       8,797  62,101  e781837*
slice-14   mqm_slice  routed       +31.2     0.0   +10.3        98  0       2,968  22,009  b815163
eco3-sa    mqm_slice  ECO A        +35.1     0.0   +10.5        --  0       2,981  22,112  b815163
eco3-sb    mqm_slice  ECO B        +33.5     0.0   +10.2        --  0       2,991  22,191  b815163
top-39     mqm_top    routed       +49.7     0.0   +10.1         8  0       8,797  62,099  b815163
eco3-ta    mqm_top    ECO A        +10.0     0.0   +10.1        --  0       8,813  62,289  b815163
eco3-tb    mqm_top    ECO B         +8.7     0.0   +10.2        --  0       8,820  62,372  b815163
slice-15   mqm_slice  routed       +31.2     0.0   +10.3        98  0       2,969  22,011  f0eb5ef
eco4-sa    mqm_slice  ECO A        +35.2     0.0   +10.2        --  0       2,981  22,117  f0eb5ef
eco4-sb    mqm_slice  ECO B        +33.5     0.0   +10.2        --  0       2,992  22,196  f0eb5ef
top-40     mqm_top    routed       +88.1     0.0   +10.1         1  0       8,675  61,015  f0eb5ef
eco4-ta    mqm_top    ECO A        +51.9     0.0   +10.1        --  0       8,693  61,200  f0eb5ef
eco4-tb    mqm_top    ECO B        +51.6     0.0   +10.2        --  0       8,698  61,256  f0eb5ef
slice-16   mqm_slice  routed       +31.2     0.0   +10.3        98  0       2,969  22,011  f06da00
eco5-sa    mqm_slice  ECO A        +35.2     0.0   +10.2        --  0       2,981  22,117  f06da00
eco5-sb    mqm_slice  ECO B        +33.5     0.0   +10.2        --  0       2,992  22,196  f06da00
top-41     mqm_top    routed       +88.1     0.0   +10.1         1  0       8,675  61,015  f06da00
eco5-ta    mqm_top    ECO A        +51.9     0.0   +10.1        --  0       8,693  61,200  f06da00
eco5-tb    mqm_top    ECO B        +51.6     0.0   +10.2        --  0       8,698  61,256  f06da00
=========  =========  ==========  ======  ======  ======  ========  ===  ========  ======  ==================

Rows ``r10`` are trials of 850 MHz on the memories' corner derates
(record signoff-2); a star marks a trial of the commit with the
threshold step of ``2ba36dd`` at a margin of 20 ps (r10-t2) and 35 ps
(r10-t3). slice-14 to eco3-tb are the layouts of record signoff-2's
``make signoff``, and slice-15 to eco4-tb the layouts of ``f0eb5ef``
(port buffers in the slice), made from a clean checkout. Rows marked ``900`` are runs of the 900 MHz grade (``MQM_GRADE=900``),
their commit the flow's. The slice's overflow at the grade counts gcell
edges over the capacity that its global routing keeps beside the node
banks' pins (half of M5 and M6 there); every such edge has free
tracks. The top's WNS at the grade is the flow's path from ``scan_en``,
which sign-off holds by case analysis; its worst path that sign-off
times reads +60.7 ps (record g900-1). The ECO rows of de322e4 ran on
the base of 1c554b8, which the commit leaves as it is, in a build
folder of their own; the rows of cc5935f ran in build folders of their
own from a copy of the project at that commit, the slice from
placement on and the top from synthesis, on that slice's views. The
rows of 4bd021b are the layouts of ``make signoff-900`` from a clean
checkout of that commit, with release 1.0's pins fixed at both levels
(record g900-4). The base layouts of b3e5876's ``make signoff-900`` are
byte for byte those of 4bd021b (g900-s10 and g900-t10); its ECO rows
are g900-sa11 to g900-tb11. The rows of a35f24e are the top's layouts
made again in that build folder at that commit, which sizes up the
drivers of slow nets on the top's extracted layout; the slice's came
out byte for byte as g900-s10, g900-sa11 and g900-sb11 (record g900-4).

The grade's commits that these rows and the g900 records name, from
df44098 to cc5935f and the records' commits after it, are not in the
repository's history: that line of work came into it again as commits
90838e7, cf964b2 and bf50dce, whose flow is that of cc5935f, the last
of them to change the flow or a script.

The records are these:

- ``slice-1-outline.rst``: runs slice-1 and slice-2, the outline set
  from the first full placement.
- ``slice-3-placement.rst``: the placed slice, its worst paths and
  congestion.
- ``slice-4-placement.rst``: the slice placed from the committed RTL
  and flow alone.
- ``top-1-synthesis.rst``: the top's first cell count.
- ``slice-5-flow-constraints.rst``: the slice placed with the test
  inputs released, and its abstract and timing views.
- ``top-2-placement.rst``: the top placed on the slice flow's views,
  its worst paths and congestion.
- ``ci-1-checks.rst``: the CI flow, its checks and their bad inputs,
  the equivalence proof and the early sign-off.
- ``slice-6-route.rst``: runs slice-6 to slice-8, the slice's clock
  tree, routing and whole sign-off.
- ``top-3-route.rst``: runs top-3 to top-5, the top's clock tree
  balanced to the slices' registers, its routing and sign-off.
- ``checks-1-project.rst``: the project's own checks on the routed
  slice-8 and top-5.
- ``slice-8-signoff.rst``: the whole sign-off run of slice-8, which
  passes.
- ``slice-9-freeze.rst``: runs slice-9 and slice-10, the frozen RTL
  routed, the router's markers, and the whole sign-off of slice-10,
  which passes.
- ``top-6-freeze.rst``: runs top-6 to top-12, the frozen RTL routed at
  the top, its slew, drop and skew misses and their fixes, and the
  whole sign-off of top-12.
- ``checks-2-project.rst``: the project's own checks on the layouts of
  the sign-off runs of slice-10 and top-12.
- ``slice-11-outline.rst``: the slice at its 48% outline, the node
  bank moved off the midpoint of the M5 tracks, and its whole sign-off.
- ``mutants-1-survivors.rst``: a test for each mutant survivor, and the
  proof that mutant 98 is equivalent.
- ``top-13-hold.rst``: runs top-13 to top-35, the hold-failing
  endpoints by class, the 10 ps margin and the repair on the routed
  layout.
- ``top-15-congestion.rst``: runs top-14 to top-35, where the global
  route overflowed and how far it came down.
- ``top-20-clock.rst``: runs top-20 to top-36, the clock tree's
  latency, the port buffers, the two items that top-35's sign-off
  failed and the margins that the ECOs start from.
- ``checks-3-project.rst``: the project's own checks on slice-12 and
  top-35, and why flat hold fails on the inputs.
- ``eco-1.rst``: ECO A and ECO B as stages on the routed base of both
  levels, their counts, proofs and timing.
- ``signoff-1-release.rst``: slice-13 and top-38, ``make signoff`` from
  a clean checkout, SIGNOFF PASS at both levels, and the figures that
  differ from the README's.
- ``eco-2.rst``: ECO A and ECO B on the signed-off base (eco2-sa to
  eco2-tb), the changes to the stages, counts, timing and proofs, the
  sign-off of the eco revision and the release runs of both revisions.
- ``checks-4-project.rst``: the project's checks on both revisions.
- ``g900-1-classes.rst``: the 900 MHz grade's timing by path class at
  both levels, placed and routed, against 850 MHz, and the ECO stages
  on the grade's trials.
- ``g900-2-slice.rst``: runs g900-s1 to g900-s8f, the slice's area,
  hold and the router's markers at the grade.
- ``g900-3-signoff.rst``: ``make signoff-900`` from clean checkouts,
  the grade's ECO stages, sign-off runs and project checks, and the
  rebuilds that show release 1.0's layouts unchanged.
- ``g900-4-pins.rst``: runs g900-s10 to g900-tb12, release 1.0's pins
  fixed at the grade, the pin check, the slice ECO flops' clock leaf,
  the top's slew at sign-off, and ``make signoff-900`` on them.
- ``top-37-closure.rst``: the north strip for the north ports'
  buffers, the slices' clock aligned with the top's registers after
  routing, and flat timing with the nets across the slices' edges
  joined.
- ``testmode-1.rst``: the registers that lost their value behind open
  clock gates with ``test_mode`` high, the AXI edge in that state, the
  mend and the four testbench runs that fail before it.
- ``signoff-2-corner.rst``: runs r10-s1 to r10-t3 and the runs of
  ``make signoff`` after them, the memories' corner derates, the
  slice's route at 850 MHz, idle power at SS and the threshold step,
  the ECO stages on the new base, and the sign-off of both revisions.
- ``checks-5-project.rst``: the project's checks on both revisions of
  ``b815163``, idle power at SS, and the eco revision's four-state miss.
- ``checks-6-signoff.rst``: ``make signoff`` of ``f06da00`` from a
  clean checkout, SIGNOFF PASS of all four configurations, the
  project's checks on both revisions, and what holds the top's idle
  power.
