# cce_sched partition: sign-off configuration
include = "signoff/cce_sched.limits.toml"
design = "designs/cce_sched.json"

# Outputs of the flow for this level, under build/flow/cce_sched/
[files]
synth = "build/flow/cce_sched/results/asap7/cce_sched/base/1_2_yosys.v"
def = "build/flow/cce_sched/results/asap7/cce_sched/base/6_final.def"
gds = "build/flow/cce_sched/results/asap7/cce_sched/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cce_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_sched_shift.sdc"]

# Port budgets of the partition, derived in the specification from the top's
# budgets and the strip crossing. Every bus bit passes straight through.
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["e_in*", "w_in*", "e_out*", "w_out*"]
input_ns = [0.0, 0.406]
output_ns = [0.0, 0.407]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.572]
output_ns = [0.0, 0.572]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.763]
output_ns = [0.0, 0.763]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ownership map and ring order
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Macro of the rest of the RTL, which the top's bench needs around the scheduler
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement; the RTL ties scan_out low"
