=====================================================================
checks-1: the project's own checks on the routed levels
=====================================================================

1. Run
======

The project's checks (``make check-project``, scripts in ``scripts/``)
were run on a copy of the routed slice of run slice-8 and the routed
top of run top-5, taken while the flow was idle, with
``SLVT_STAGE``, ``SCAN_STAGE``, ``FLAT_STAGE`` and ``POWER_STAGE`` set
to ``final``. The parasitics are therefore the flow's own extraction of
each level (one file for both corners), not the sign-off command's,
whose run of the top had not finished. The figures are estimates in
that sense, and because the memories have a typical view only.

2. Results
==========

The next table gives each check's figure against its limit.

=====================  ====================================================  ===============  ======
Check                  Figure                                                Limit            Result
=====================  ====================================================  ===============  ======
SLVT share             slice 105 of 18,668 cells (0.6%), top 2,166 of        28% a level      pass
                       60,496 (3.6%)
Flat timing            setup +39.8 ps (func, SS, inside a slice), hold       no negative      pass
                       +3.3 ps (func, FF, ``adm_desc[11]``), shift at least  slack
                       +660.4 ps setup and +21.7 ps hold
Insertion, core_clk    473.6 to 553.4 ps                                     595 ps           pass
Insertion, axi_clk     524.6 to 536.8 ps                                     714 ps           pass
Skew                   core_clk 75.5 ps, axi_clk 11.6 ps                     100 ps           pass
Idle power, slice      0.116 of 2.959 mW (3.9%)                              15%              pass
Idle power, top        2.236 of 15.609 mW (14.3%)                            15%              pass
Scan shift             4 of 4 slice chains (903 to 904 flops), 36 of 36      every chain      pass
                       top chains
Four-state             no unknown control output after reset, 12 runs        none             pass
=====================  ====================================================  ===============  ======

An earlier pair of routed levels (slice-7 and top-4) gave setup
+53.2 ps, hold +7.5 ps, insertion up to 559.1 ps, skew 69.5 ps and idle
power of 4.1% and 11.1%.

3. Notes
========

The top's idle power is close to its limit. Its idle share is mostly
its own clock tree, and it grew from 11.1% to 14.3% between top-4 and
top-5, when hold repair with a 30 ps margin added buffers.

The flat port budgets count from the register nearest the mean arrival
over both levels, not from the top's own registers as the sign-off
command does, so the input hold figure of +3.3 ps is pessimistic by
roughly the 35 ps between the two means.

Checks made while the router was rewriting a level mixed results of
two runs and gave false failures (setup -91.5 ps, insertion 770 ps).
The checks must be run on a level that no job is writing.

Each check was seen to fail on its bad input under ``tests/cases/``
(``make check-project-cases``: 7 passed, 0 failed).
