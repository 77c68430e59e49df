# ---------------------------------------------------------------------
# mqm_slice_eco.toml
# Sign-off configuration of the slice, eco revision
# ---------------------------------------------------------------------

include = "signoff/mqm_slice.limits.toml"
design  = "designs/mqm_slice_eco.json"

# ECO B's layout, made by ECO A and then ECO B on the routed base
[files]
synth = "build/eco/mqm_slice/b/synth/mqm_slice.v"
def   = "build/eco/mqm_slice/orfs/results/asap7/mqm_slice/eco_b/6_final.def"
gds   = "build/eco/mqm_slice/orfs/results/asap7/mqm_slice/eco_b/6_final.gds"

# =====================================================================
# Frozen against the base
# =====================================================================

# The outline, the pins and their order and the clock tree's cells and
# places stay as routed in the base. The flops that the two changes add
# join existing leaves, so they are new sinks of the tree.
[frozen]
start  = "build/mqm_slice/orfs/results/asap7/mqm_slice/base/6_final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_walker.candidate_skip*", "u_walker.grant_toggle*", "u_walker.skip_tag*",
          "u_walker.skip_toggle*", "u_config.low_water*", "u_config.watermark*"]
reason = "ECO A and ECO B change the slice after netlist freeze; their 22 new flops join existing leaves of the tree as new sinks"

# At most 2% of the base's 21,871 instances, filler and decap aside, are
# added or moved by the two changes together
[[goal]]
figure = "cells_added"
max    = 437

[[goal]]
figure = "cells_moved"
max    = 437

# =====================================================================
# Modes
# =====================================================================

# The eco revision reads slice_id, which its own constraints except
[[mode]]
name = "func"
sdc  = ["constraints/mqm_slice.func.sdc", "constraints/mqm_slice.eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mqm_slice.shift.sdc"]

# =====================================================================
# Port budgets
# =====================================================================

# The reset fans out to every register, so the top's registered copy
# sits beside the pin and the slice keeps the rest of the cycle.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.300]

# Both sides of every other slice port are registered, and the slice
# keeps 361 ps of the 1,141 ps left after uncertainty.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.780]
output_ns = [0.0, 0.780]

# Half the 10 ns shift cycle for the tester, and 500 ps of top wiring
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.500]
output_ns = [0.0, 5.500]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# =====================================================================
# Memories
# =====================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# =====================================================================
# Straps
# =====================================================================

# The eco revision's constraints except slice_id (mqm_slice.eco.sdc)
[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "tied to a constant for each slice by the top (3'd0 to 3'd7), so it never changes; read only by ECO A's source-port check"

# =====================================================================
# Reserved ports
# =====================================================================

[[allow]]
what   = "unread_input"
names  = ["spare_in[1]", "spare_in[2]", "spare_in[3]"]
reason = "spare_in[0] carries the skip grant; bits 3:1 stay reserved"

[[allow]]
what   = "constant_output"
names  = ["spare_out[9]", "spare_out[10]", "spare_out[11]"]
reason = "spare_out carries the skip tag and toggle in bits 8:0; bits 11:9 stay reserved and low"

# =====================================================================
# Scan
# =====================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# =====================================================================
# Power
# =====================================================================

[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
