# Pipe partition sign-off configuration
include = "signoff/mmf_pipe.limits.toml"
design = "designs/mmf_pipe.json"

[files]
synth = "build/mmf_pipe/1_synth.v"
odb = "build/mmf_pipe/6_final.odb"
gds = "build/mmf_pipe/6_final.gds"

# SRAM models for the top-level bench, which tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "full_rate"
sdc = ["constraints/mmf_pipe/full_rate.sdc"]

[[mode]]
name = "reduced_rate"
sdc = ["constraints/mmf_pipe/reduced_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mmf_pipe/scan_shift.sdc"]

# port budgets of the partition, derived in doc/plan.rst (Clocks)
[[timing.port]]
name = "bus_*"
modes = ["full_rate"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bus_*"
modes = ["reduced_rate"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.91]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["full_rate", "reduced_rate"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# inner edge: 550 ps of the fabric cycle for the top's wires in, 650 ps out
[[timing.port]]
name = "*"
modes = ["full_rate", "reduced_rate"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after placement"
