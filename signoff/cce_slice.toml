# cce_slice partition: sign-off configuration
include = "signoff/cce_slice.limits.toml"
design = "designs/cce_slice.json"

# Outputs of the flow for this level, under build/flow/cce_slice/
[files]
synth = "build/flow/cce_slice/results/asap7/cce_slice/base/1_2_yosys.v"
def = "build/flow/cce_slice/results/asap7/cce_slice/base/6_final.def"
gds = "build/flow/cce_slice/results/asap7/cce_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice_shift.sdc"]

# Port budgets of the partition, derived in the specification from the top's
# budgets and the strip crossing. Only * is allowed in a name, so the bus entries
# hold every bit to the feedthrough share. The registered lane bits have 763 ps in
# the SDC.
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["e_in*", "w_in*", "e_out*", "w_out*"]
input_ns = [0.0, 0.381]
output_ns = [0.0, 0.382]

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

# chunk-buffer banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Macros of the rest of the RTL, which the top's bench needs around the slice
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement; the RTL ties scan_out low"
