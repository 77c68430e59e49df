=====================================================================
ci-1: CI flow, its checks and the equivalence proof
=====================================================================

1. Run
======

``make ci THREADS=8`` was run from an empty ``build/ci`` on the RTL of
069fda3 and took 5 min 43 s. Its steps and their wall times are given
in the next table.

================================  ======  ==========================================================
Step                              Time    Result
================================  ======  ==========================================================
``make ci-flow``                  71 s    synthesis, floorplan and placement of the slice, then
                                          PASS for sdc, constrained, macros, placement and supply
``make ci-flow-cases``            14 s    each of 6 bad inputs fails the check that its name gives
``make ci-floorplan``             4 s     the floorplan check passes on the CI slice
``make check-floorplan-cases``    3 s     each of 8 bad inputs fails its floorplan check
``make ci-equiv``                 9 s     the placed netlist equals the RTL, exit 0
``make ci-early``                 242 s   views, top synthesis, and early sign-off PARTIAL with 5
                                          checks passed for the slice and 4 for the top
================================  ======  ==========================================================

The checks read the placed slice (``3_place``). Detailed placement
took about ten seconds more than global placement, so CI goes through
it and the placement and supply checks see legal cells.

2. Bad inputs
=============

Each bad input in ``tests/cases`` either replaces the constraints or
edits the layout before the checks. The next table gives the line that
each one produced. The other checks passed in every case, but for the
overlapping banks, which the placement check finds too.

==================================  ================================================================
Case                                FAIL line
==================================  ================================================================
``check_flow_sdc_unmatched``        sdc: port 'cfg_adr[*]' not found
``check_flow_constrained_outputs``  constrained: 34 output ports missing set_output_delay, 34
                                    unconstrained endpoints
``check_flow_macros_overlap``       macros: ``u_bank0`` overlaps ``u_bank1``
``check_flow_macros_grid``          macros: ``u_head_ram.u_macro`` has 267 pins off the tracks
``check_flow_placement_offsite``    placement: site aligned check failed (1)
``check_flow_supply_straps``        supply: connectivity failed on VDD, 2,004 messages
==================================  ================================================================

3. Equivalence
==============

The reference is the slice RTL without ``scan_out``, and the netlist
is the placed one with its taps and ``scan_out`` taken off. With
``scan_en`` held low, the checker proved them equal, with the 11
memories compared at their pins and the registers free to differ in
name. To see that the check can fail, one NAND2 of a scratch copy of
the global placement netlist was changed to an AND2. The checker then
answered not equivalent (exit 1) after 63 s. That copy was not kept.

4. Not checked
==============

- The standard cells of a stage before detailed placement cannot pass
  the placement check, so ``CHECK_STAGE`` must name a legal stage.
- The early sign-off of the top reads the views of the CI placement
  (``-D slice``), which have the pulse-width artifact noted in the
  slice-5 record. An early run does not judge pulse width.
- ``make ci`` does not run ``signoff run --only lock,design,bench``.
