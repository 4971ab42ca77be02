# Top-level sign-off configuration
include = "signoff/mmf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mmf_top/1_synth.v"
odb = "build/mmf_top/6_final.odb"
gds = "build/mmf_top/6_final.gds"

[[mode]]
name = "full_rate"
sdc = ["constraints/mmf_top/full_rate.sdc"]

[[mode]]
name = "reduced_rate"
sdc = ["constraints/mmf_top/reduced_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mmf_top/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "mmf_pipe"
lef = "build/mmf_pipe/abstract/mmf_pipe.lef"
gds = "build/mmf_pipe/6_final.gds"
lib = { slow = "build/mmf_pipe/abstract/mmf_pipe_SS.lib", fast = "build/mmf_pipe/abstract/mmf_pipe_FF.lib", typical = "build/mmf_pipe/abstract/mmf_pipe_TT.lib" }

# scan ports and the shift mode
[[timing.port]]
name = "scan_*"
modes = ["full_rate", "reduced_rate"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pipe*_bus_*"
modes = ["scan_shift"]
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

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after placement"
