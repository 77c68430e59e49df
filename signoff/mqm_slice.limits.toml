# mqm_slice: limits from the specification
kind = "block"
kit  = "asap7"

# twice the estimate of 24,000 cells, because synthesis settings alone move the count by half
cells = 48000

[limits]
# the 3% static drop per rail is shared between the levels
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[power]
# 2 mW per macro at full rate, added to each macro's Liberty power
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x128 = 2.0, fakeram_256x64 = 2.0 }

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 48% utilization: 7,969 um2 of standard cells (taps included) and
# macros at RTL freeze over the core, with about 1.1 um of core margin each side
[[goal]]
figure = "die_area_um2"
min    = 17000
max    = 17400
