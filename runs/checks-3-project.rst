=====================================================================
checks-3: the project's checks on slice-12 and top-35
=====================================================================

``make check-project`` ran on the layouts of the whole sign-off runs
of slice-12 (``make signoff`` from a clean checkout of 5d9b1f1, SIGNOFF
PASS) and top-35 (flow f742d36, which fails two items). Five of the six
checks pass, as the next table gives.

============  ======  ==============================================================
Check         Result  Figures
============  ======  ==============================================================
SLVT share    pass    slice 62 of 19,064 cells (0.3%), top 3,422 of 52,754 (6.5%)
four-state    pass    no unknown on the 12 control outputs in the 12 runs
scan shift    pass    4 chains of 3,614 flops in the slice, 36 of 38,242 at the top
flat timing   fail    setup +65.5 ps (func SS); hold -27.5 ps (func FF, 304
                      inputs) and -13.2 ps (shift FF, 6 endpoints)
clock tree    pass    core_clk insertion 534.9 ps, skew 80.9 ps; axi_clk 516.9 ps,
                      18.3 ps
idle power    pass    idle over full standard-cell power: slice 4.0%, top 12.5%
============  ======  ==============================================================

The flat hold misses are the inputs of admission and AXI and two slice
outputs into the enqueue events in the shift mode. In flat timing the
input budgets count from the mean clock arrival of all registers,
slices' included, which is about 40 ps before that of the top's own
registers (467 against 509 ps at the slow corner with the late derate),
so every input path to a top register has that much less hold than at
the top alone. The hold margin of 10 ps, and the repair on the routed
layout, were set against the top's own timing and do not cover it.
Balancing the slices' clock pins to the top's registers would close
both the skew and this gap.
