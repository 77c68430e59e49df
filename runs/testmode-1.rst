=====================================================================
testmode-1: registers behind open clock gates
=====================================================================

1. Fault
========

With ``test_mode`` high and ``scan_en`` low every clock gate is open,
and the specification (section 4.3) expects the core to do what it does
in the ``func`` mode. Release 1.0's RTL did not, at the top:

* Each storage entry of ``mqm_lane_fifo`` loaded ``bank_data`` on every
  pulse of its gated clock, with no enable of its own. With the gate
  open every entry reloaded every cycle, with zero where nothing was
  written. The request FIFOs of the dequeue route and the unicast FIFOs
  of the dispatch are instances of it, so dequeue requests were lost or
  answered twice and unicasts were lost or appeared in local queue 0.
* The dispatch's two skid rows had the same fault.
* ``cfg_write`` in ``mqm_config_core`` is read again when the slice
  answers, many cycles after it is loaded. It kept its value only
  because its source holds still during an access. It now has the
  enable too.
* ``axi_edge``, the core's copy of the AXI phase in
  ``mqm_clock_divider``, toggled every cycle whatever ``test_mode``
  was, while the divider's gate then passed every pulse. The core took
  the endpoint's request only where ``axi_edge`` was high, so a request
  held for one ``axi_clk`` cycle, now one ``core_clk`` cycle, was missed
  in every other cycle and the endpoint waited for its answer forever.

Every other register behind a clock gate at both levels was read
through: it either holds through its own next-state logic, has its own
enable, or is a pipeline register read only with the valid that follows
its gate's enable. The ECO patches touch only slice files whose
registers already have their enables, and apply unchanged.

2. Mend
=======

``dffdaea`` gives the FIFO entries, the skid rows and ``cfg_write`` the
write enable in their own assignment, and ``e781837`` holds
``div_open`` and ``axi_edge`` high while ``test_mode`` is high, so that
every ``core_clk`` edge is an ``axi_clk`` edge for the core as it is
for the endpoint. The flop names are unchanged. The integration notes
(section 3.2) now say that a master takes every ``core_clk`` edge as an
``axi_clk`` edge while ``test_mode`` is high, since ``axi_phase`` then
toggles on every edge and the phase rule finds none.

3. Tests
========

Four runs of the testbench (``3c795fc``) hold ``test_mode`` high and
``scan_en`` low from the first edge through the start-up of the
integration notes, section 4: four dequeues in one cycle to four queues
of one slice (``test_mode_dequeue``), unicast bursts to one or two
queues (``test_mode_unicast``), an AXI read of ``ID`` and the other
register accesses with a 200-cycle bound on each (``test_mode_axi``),
and two multicast groups programmed and walked (``test_mode_groups``).
Each ends by checking that its scoreboard compared a non-zero number of
items. On the RTL of ``4b7ec0a`` (before the mend) all four fail,
in Verilator and in the four-state simulator:

.. code-block:: text

   FAIL  test=test_mode_dequeue   4559 cycles 0.7 s   (70 errors)
     BENCH FAIL cycle 288: response on lane 0 with tag 00 matches no request
     BENCH FAIL cycle 291: request of lane 2 tag 10 to queue 23 not answered
   FAIL  test=test_mode_unicast   4649 cycles 0.7 s   (116 errors)
     BENCH FAIL cycle 325: enqueue event 1 for queue 64, which was given only 0 nodes
   FAIL  test=test_mode_axi        479 cycles 0.1 s
     BENCH FAIL cycle 479: AXI access to 00000 never completed (200 cycles)
   FAIL  test=test_mode_groups     479 cycles 0.1 s
     BENCH FAIL cycle 479: AXI access to 13000 never completed (200 cycles)

On the mended RTL (``3c795fc``) ``bash tb/run.sh`` passes all 16 runs,
the twelve earlier ones and these four, and the unit testbenches pass.
On the eco revision's sources the testbench passes too. Its slice unit
testbench fails one run, ``test_mode,seed=1``, whose check that
``spare_out`` stays low holds for the base only; it failed the same way
before the mend, and CI runs the unit testbenches on the base.

Sign-off's bench step takes at most twelve runs and holds the twelve
earlier ones, so the four runs are not in its list or in its coverage
and mutants. They run in CI (``make ci-bench``, the whole list) and in
the project's four-state check.
