=====================================================================
slice-4: placed slice from the committed sources
=====================================================================

1. Run
======

This run took the committed RTL (396bb6a) and flow (ddb05f1) with no
override, by ``make report THREADS=8``. The RTL now holds ``cnt_count``
at zero outside its cycle and sizes the reset count for any ``NODES``.
Synthesis gave 15,512 cells and 3,614 registers, met by its own
estimate with 1 ps to spare. The latest path was the free list's
search, from ``u_free_list.search_group[3]`` to
``u_free_list.g_group[8].word[47]``.

2. Results
==========

The next table compares the run with slice-3.

============================  ==========  ==========
Figure                        slice-3     slice-4
============================  ==========  ==========
Synthesized cells             15,158      15,512
Placed cells                  19,820      20,073
Setup WNS, slow corner        +51.1 ps    +53.9 ps
Setup TNS                     0           0
Hold WNS, fast corner         -1.8 ps     +1.1 ps
Congested gcell edges         0           3 (M6)
Utilization                   48.2%       48.2%
SLVT share                    3.1%        3.2%
============================  ==========  ==========

The worst setup endpoints are these::

    u_config.cfg_rdata[6]            -> cfg_rdata[6]            53.90  (MET)
    u_lookup.spare_count[6]          -> u_lookup.spare_count[10]  64.63  (MET)
    u_free_list.g_group[10].word[23] -> scan_out[3]              69.11  (MET)
    cfg_valid                        -> cfg_wdata_q[6]           75.14  (MET)

The register path updates ``spare_count`` through a four- and
five-input test and an 11-bit ripple of full-adder cells, 22 cells in
all. The scan output path is the last flop of chain 3, timed as a
functional output. The floorplan check passed on this layout.

3. Not run
==========

The clock tree, hold repair and routing have not been run.
