# Pipe partition sign-off configuration
include = "signoff/mmf_pipe.limits.toml"
design = "designs/mmf_pipe.json"

[files]
synth = "build/mmf_pipe/1_synth.v"
odb = "build/mmf_pipe/6_final.odb"
gds = "build/mmf_pipe/6_final.gds"

[[mode]]
name = "full_rate"
sdc = ["constraints/mmf_pipe/full_rate.sdc"]

[[mode]]
name = "reduced_rate"
sdc = ["constraints/mmf_pipe/reduced_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mmf_pipe/scan_shift.sdc"]

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after placement"
