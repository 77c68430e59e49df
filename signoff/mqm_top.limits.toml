# mqm_top: limits from the specification
kind = "block"
kit  = "asap7"

# twice the estimate of 18,000 cells of the top's own logic
cells = 36000

[limits]
# the 3% static drop per rail is shared between the levels
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets
[[timing.port]]
name     = "adm_*"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = "eg_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "rel_*"
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.180]
output_ns = [0.0, 1.180]

# throughput and latency, from the workload run
[[goal]]
figure = "bench_in_per_cycle"
min    = 3.96

[[goal]]
figure = "bench_out_per_cycle"
min    = 3.96

[[goal]]
figure = "bench_appends_per_cycle"
min    = 7.92

[[goal]]
figure = "bench_uc_dequeueable_cycles"
max    = 5

[[goal]]
figure = "bench_deq_answer_cycles"
max    = 7
