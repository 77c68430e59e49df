=====================================================================
checks-2: the project's own checks on the signed-off layouts
=====================================================================

1. Run
======

``make check-project THREADS=4`` ran every check of ``scripts/`` on
the layouts and parasitics of the two whole sign-off runs: slice-10
(``build/signoff-slice-full``) and top-12 (``build/signoff-top-full``),
whose run was still in its DRC step. The stages are the defaults, so
each check reads the sign-off command's own netlist and extraction.
The memories have a typical view only, so the timing and power figures
that involve them are estimates. All six checks passed::

    6 passed, 0 failed

2. Results
==========

The next table gives each check's figure against its limit, beside
checks-1 (slice-8 and top-5, on the flow's extraction).

=====================  ===========================================  ==============  ===============  ======
Check                  checks-2                                     checks-1        Limit            Result
=====================  ===========================================  ==============  ===============  ======
SLVT share             slice 885 of 19,407 (4.6%), top 2,557 of     0.6%, 3.6%      28% a level      pass
                       61,659 (4.1%)
Flat setup             +39.1 ps (func, SS)                          +39.8 ps        no negative      pass
Flat hold              +8.9 ps (func, FF, ``u_slice5`` response     +3.3 ps         no negative      pass
                       to the merge)
Shift, flat            +694.6 ps setup (SS), +21.6 ps hold (FF)     +660.4, +21.7   no negative      pass
Insertion, core_clk    502.6 to 589.0 ps                            473.6 to 553.4  595 ps           pass
Insertion, axi_clk     564.9 to 571.0 ps                            524.6 to 536.8  714 ps           pass
Skew                   core_clk 82.5 ps, axi_clk 5.4 ps             75.5, 11.6      100 ps           pass
Idle power, slice      0.126 of 2.918 mW (4.3%)                     3.9%            15%              pass
Idle power, top        1.751 of 15.911 mW (11.0%)                   14.3%           15%              pass
Scan shift             4 of 4 slice chains (3,614 flops), 36 of 36  all             every chain      pass
                       top chains (38,242 flops)
Four-state             no unknown control output after reset        none            none             pass
=====================  ===========================================  ==============  ===============  ======

3. Notes
========

The latest register of the hierarchy is a fan-out table flop behind a
group clock gate at 589.0 ps, 6 ps inside the insertion limit. The
top's registers average 572.2 ps and the slices' 529.9 ps, so the top's
tree still sits about 40 ps after the slices' registers, which the
balancing of the slice pins (top-12) has narrowed but not removed.
The slice's SLVT cells rose from 105 in slice-8 to 885 in slice-10,
far inside the limit. The cause was not looked into.
