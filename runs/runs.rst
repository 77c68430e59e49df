=====================================================================
Runs
=====================================================================

Every run that decided something has a line in the next table and a
record beside this file. Setup slack is taken at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and hold at the fast corner, both with
ideal clocks before the clock tree. Overflow counts gcell edges over
capacity in a trial global route of the placed cells. No run has been
routed yet, so no DRC count exists. Area is the standard-cell area,
taps included, and cells count every instance but the macros.

=======  =========  ==========  ======  ======  ======  ========  ===  ========  ======  ==================
Run      Level      Stage       WNS ps  TNS ps  Hold    Overflow  DRC  Area um2  Cells   Commit (RTL, flow)
=======  =========  ==========  ======  ======  ======  ========  ===  ========  ======  ==================
slice-1  mqm_slice  placement    +80.3     0.0    +2.8         1  --     2,739   19,883  d54d5b4, 02c1ccc
slice-2  mqm_slice  placement    +82.6     0.0    +1.8         5  --     2,740   19,829  d54d5b4, c13806e
slice-3  mqm_slice  placement    +51.1     0.0    -1.8         0  --     2,766   19,820  c9cb180, 4d53848
slice-4  mqm_slice  placement    +53.9     0.0    +1.1         3  --     2,768   20,073  396bb6a, ddb05f1
top-1    mqm_top    synthesis   -283.0      --      --        --  --        --   37,335  6e8defc, 02c1ccc
=======  =========  ==========  ======  ======  ======  ========  ===  ========  ======  ==================

The records are these:

- ``slice-1-outline.rst``: runs slice-1 and slice-2, the outline set
  from the first full placement.
- ``slice-3-placement.rst``: the placed slice, its worst paths and
  congestion.
- ``slice-4-placement.rst``: the slice placed from the committed RTL
  and flow alone.
- ``top-1-synthesis.rst``: the top's first cell count.
