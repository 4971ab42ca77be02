# Top-level sign-off configuration
include = "signoff/mmf_top.limits.toml"
design = "design.json"
patience = 4

# The partition's routed views; CI's early check, which runs before the partition is routed, sets
# pipe_views = "abstract" for the placed partition's early views. top_build names another build folder of
# the top, such as an ECO tried beside the main one.
[vars]
pipe_views = "views"
top_build = "build/mmf_top"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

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
lef = "build/mmf_pipe/$pipe_views/mmf_pipe.lef"
gds = "build/mmf_pipe/6_final.gds"
lib = { slow = "build/mmf_pipe/$pipe_views/mmf_pipe_SS.lib", fast = "build/mmf_pipe/$pipe_views/mmf_pipe_FF.lib", typical = "build/mmf_pipe/$pipe_views/mmf_pipe_TT.lib" }

# Forwarded pipe clocks, at their source clock's uncertainty
[[timing.clock]]
name = "pipe*_clk_out"
modes = ["full_rate"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pipe*_clk_out"
modes = ["reduced_rate"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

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

# resets: the top's own through its synchronizer, the partitions' through their own
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_reset.u_sync.u_first", "u_reset.u_sync.u_second", "u_reset.g_unit*.u_release"]
reason = "the fabric reset asserts asynchronously and is released through the top's two-flop mmf_reset_sync, whose second flop feeds one release flop per unit in mmf_reset_tree"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "pipe*_rst_n"]
to = ["u_pipe*.fab_rst_n", "u_pipe*.pipe_rst_n"]
reason = "each partition releases both resets through its own mmf_reset_sync, a crossing that the partition's sign-off checks"

# scan chain ends at the partitions
[[crossing]]
scheme = "other"
from = ["scan_in", "u_pipe*.scan_out"]
to = ["u_pipe*.scan_in", "scan_out"]
reason = "test ports: in the functional modes scan_en keeps every scan input out of its register and no receiver samples scan_out, and in scan_shift scan_clk alone shifts every chain"

# AHB-Lite inputs that the register file has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a whole 32-bit word, so the byte offset selects nothing, and htrans[1] alone tells an access (NONSEQ or SEQ) from IDLE or BUSY"

# Bump sites on M9, written by flow/bumps.py from the top's power grid: each rail's bumps are 50 um
# apart, and each 16 um pad feeds the M9 strap of its rail under it at five points.
[power]
sources.VDD = [
  ["M9", 32.940, 17.000], ["M9", 32.940, 21.000], ["M9", 32.940, 25.000], ["M9", 32.940, 29.000],
  ["M9", 32.940, 33.000], ["M9", 32.940, 67.000], ["M9", 32.940, 71.000], ["M9", 32.940, 75.000],
  ["M9", 32.940, 79.000], ["M9", 32.940, 83.000], ["M9", 32.940, 117.000], ["M9", 32.940, 121.000],
  ["M9", 32.940, 125.000], ["M9", 32.940, 129.000], ["M9", 32.940, 133.000], ["M9", 32.940, 167.000],
  ["M9", 32.940, 171.000], ["M9", 32.940, 175.000], ["M9", 32.940, 179.000], ["M9", 32.940, 183.000],
  ["M9", 32.940, 217.000], ["M9", 32.940, 221.000], ["M9", 32.940, 225.000], ["M9", 32.940, 229.000],
  ["M9", 32.940, 233.000], ["M9", 32.940, 267.000], ["M9", 32.940, 271.000], ["M9", 32.940, 275.000],
  ["M9", 32.940, 279.000], ["M9", 32.940, 283.000], ["M9", 32.940, 317.000], ["M9", 32.940, 321.000],
  ["M9", 32.940, 325.000], ["M9", 32.940, 329.000], ["M9", 32.940, 333.000], ["M9", 32.940, 367.000],
  ["M9", 32.940, 371.000], ["M9", 32.940, 375.000], ["M9", 32.940, 379.000], ["M9", 32.940, 383.000],
  ["M9", 32.940, 417.000], ["M9", 32.940, 421.000], ["M9", 32.940, 425.000], ["M9", 32.940, 429.000],
  ["M9", 82.940, 17.000], ["M9", 82.940, 21.000], ["M9", 82.940, 25.000], ["M9", 82.940, 29.000],
  ["M9", 82.940, 33.000], ["M9", 82.940, 67.000], ["M9", 82.940, 71.000], ["M9", 82.940, 75.000],
  ["M9", 82.940, 79.000], ["M9", 82.940, 83.000], ["M9", 82.940, 117.000], ["M9", 82.940, 121.000],
  ["M9", 82.940, 125.000], ["M9", 82.940, 129.000], ["M9", 82.940, 133.000], ["M9", 82.940, 167.000],
  ["M9", 82.940, 171.000], ["M9", 82.940, 175.000], ["M9", 82.940, 179.000], ["M9", 82.940, 183.000],
  ["M9", 82.940, 217.000], ["M9", 82.940, 221.000], ["M9", 82.940, 225.000], ["M9", 82.940, 229.000],
  ["M9", 82.940, 233.000], ["M9", 82.940, 267.000], ["M9", 82.940, 271.000], ["M9", 82.940, 275.000],
  ["M9", 82.940, 279.000], ["M9", 82.940, 283.000], ["M9", 82.940, 317.000], ["M9", 82.940, 321.000],
  ["M9", 82.940, 325.000], ["M9", 82.940, 329.000], ["M9", 82.940, 333.000], ["M9", 82.940, 367.000],
  ["M9", 82.940, 371.000], ["M9", 82.940, 375.000], ["M9", 82.940, 379.000], ["M9", 82.940, 383.000],
  ["M9", 82.940, 417.000], ["M9", 82.940, 421.000], ["M9", 82.940, 425.000], ["M9", 82.940, 429.000],
  ["M9", 132.940, 17.000], ["M9", 132.940, 21.000], ["M9", 132.940, 25.000], ["M9", 132.940, 29.000],
  ["M9", 132.940, 33.000], ["M9", 132.940, 67.000], ["M9", 132.940, 71.000], ["M9", 132.940, 75.000],
  ["M9", 132.940, 79.000], ["M9", 132.940, 83.000], ["M9", 132.940, 117.000], ["M9", 132.940, 121.000],
  ["M9", 132.940, 125.000], ["M9", 132.940, 129.000], ["M9", 132.940, 133.000], ["M9", 132.940, 167.000],
  ["M9", 132.940, 171.000], ["M9", 132.940, 175.000], ["M9", 132.940, 179.000], ["M9", 132.940, 183.000],
  ["M9", 132.940, 217.000], ["M9", 132.940, 221.000], ["M9", 132.940, 225.000], ["M9", 132.940, 229.000],
  ["M9", 132.940, 233.000], ["M9", 132.940, 267.000], ["M9", 132.940, 271.000], ["M9", 132.940, 275.000],
  ["M9", 132.940, 279.000], ["M9", 132.940, 283.000], ["M9", 132.940, 317.000], ["M9", 132.940, 321.000],
  ["M9", 132.940, 325.000], ["M9", 132.940, 329.000], ["M9", 132.940, 333.000], ["M9", 132.940, 367.000],
  ["M9", 132.940, 371.000], ["M9", 132.940, 375.000], ["M9", 132.940, 379.000], ["M9", 132.940, 383.000],
  ["M9", 132.940, 417.000], ["M9", 132.940, 421.000], ["M9", 132.940, 425.000], ["M9", 132.940, 429.000],
  ["M9", 182.940, 17.000], ["M9", 182.940, 21.000], ["M9", 182.940, 25.000], ["M9", 182.940, 29.000],
  ["M9", 182.940, 33.000], ["M9", 182.940, 67.000], ["M9", 182.940, 71.000], ["M9", 182.940, 75.000],
  ["M9", 182.940, 79.000], ["M9", 182.940, 83.000], ["M9", 182.940, 117.000], ["M9", 182.940, 121.000],
  ["M9", 182.940, 125.000], ["M9", 182.940, 129.000], ["M9", 182.940, 133.000], ["M9", 182.940, 167.000],
  ["M9", 182.940, 171.000], ["M9", 182.940, 175.000], ["M9", 182.940, 179.000], ["M9", 182.940, 183.000],
  ["M9", 182.940, 217.000], ["M9", 182.940, 221.000], ["M9", 182.940, 225.000], ["M9", 182.940, 229.000],
  ["M9", 182.940, 233.000], ["M9", 182.940, 267.000], ["M9", 182.940, 271.000], ["M9", 182.940, 275.000],
  ["M9", 182.940, 279.000], ["M9", 182.940, 283.000], ["M9", 182.940, 317.000], ["M9", 182.940, 321.000],
  ["M9", 182.940, 325.000], ["M9", 182.940, 329.000], ["M9", 182.940, 333.000], ["M9", 182.940, 367.000],
  ["M9", 182.940, 371.000], ["M9", 182.940, 375.000], ["M9", 182.940, 379.000], ["M9", 182.940, 383.000],
  ["M9", 182.940, 417.000], ["M9", 182.940, 421.000], ["M9", 182.940, 425.000], ["M9", 182.940, 429.000],
  ["M9", 232.940, 17.000], ["M9", 232.940, 21.000], ["M9", 232.940, 25.000], ["M9", 232.940, 29.000],
  ["M9", 232.940, 33.000], ["M9", 232.940, 67.000], ["M9", 232.940, 71.000], ["M9", 232.940, 75.000],
  ["M9", 232.940, 79.000], ["M9", 232.940, 83.000], ["M9", 232.940, 117.000], ["M9", 232.940, 121.000],
  ["M9", 232.940, 125.000], ["M9", 232.940, 129.000], ["M9", 232.940, 133.000], ["M9", 232.940, 167.000],
  ["M9", 232.940, 171.000], ["M9", 232.940, 175.000], ["M9", 232.940, 179.000], ["M9", 232.940, 183.000],
  ["M9", 232.940, 217.000], ["M9", 232.940, 221.000], ["M9", 232.940, 225.000], ["M9", 232.940, 229.000],
  ["M9", 232.940, 233.000], ["M9", 232.940, 267.000], ["M9", 232.940, 271.000], ["M9", 232.940, 275.000],
  ["M9", 232.940, 279.000], ["M9", 232.940, 283.000], ["M9", 232.940, 317.000], ["M9", 232.940, 321.000],
  ["M9", 232.940, 325.000], ["M9", 232.940, 329.000], ["M9", 232.940, 333.000], ["M9", 232.940, 367.000],
  ["M9", 232.940, 371.000], ["M9", 232.940, 375.000], ["M9", 232.940, 379.000], ["M9", 232.940, 383.000],
  ["M9", 232.940, 417.000], ["M9", 232.940, 421.000], ["M9", 232.940, 425.000], ["M9", 232.940, 429.000],
  ["M9", 282.940, 17.000], ["M9", 282.940, 21.000], ["M9", 282.940, 25.000], ["M9", 282.940, 29.000],
  ["M9", 282.940, 33.000], ["M9", 282.940, 67.000], ["M9", 282.940, 71.000], ["M9", 282.940, 75.000],
  ["M9", 282.940, 79.000], ["M9", 282.940, 83.000], ["M9", 282.940, 117.000], ["M9", 282.940, 121.000],
  ["M9", 282.940, 125.000], ["M9", 282.940, 129.000], ["M9", 282.940, 133.000], ["M9", 282.940, 167.000],
  ["M9", 282.940, 171.000], ["M9", 282.940, 175.000], ["M9", 282.940, 179.000], ["M9", 282.940, 183.000],
  ["M9", 282.940, 217.000], ["M9", 282.940, 221.000], ["M9", 282.940, 225.000], ["M9", 282.940, 229.000],
  ["M9", 282.940, 233.000], ["M9", 282.940, 267.000], ["M9", 282.940, 271.000], ["M9", 282.940, 275.000],
  ["M9", 282.940, 279.000], ["M9", 282.940, 283.000], ["M9", 282.940, 317.000], ["M9", 282.940, 321.000],
  ["M9", 282.940, 325.000], ["M9", 282.940, 329.000], ["M9", 282.940, 333.000], ["M9", 282.940, 367.000],
  ["M9", 282.940, 371.000], ["M9", 282.940, 375.000], ["M9", 282.940, 379.000], ["M9", 282.940, 383.000],
  ["M9", 282.940, 417.000], ["M9", 282.940, 421.000], ["M9", 282.940, 425.000], ["M9", 282.940, 429.000],
]
sources.VSS = [
  ["M9", 55.540, 42.000], ["M9", 55.540, 46.000], ["M9", 55.540, 50.000], ["M9", 55.540, 54.000],
  ["M9", 55.540, 58.000], ["M9", 55.540, 92.000], ["M9", 55.540, 96.000], ["M9", 55.540, 100.000],
  ["M9", 55.540, 104.000], ["M9", 55.540, 108.000], ["M9", 55.540, 142.000], ["M9", 55.540, 146.000],
  ["M9", 55.540, 150.000], ["M9", 55.540, 154.000], ["M9", 55.540, 158.000], ["M9", 55.540, 192.000],
  ["M9", 55.540, 196.000], ["M9", 55.540, 200.000], ["M9", 55.540, 204.000], ["M9", 55.540, 208.000],
  ["M9", 55.540, 242.000], ["M9", 55.540, 246.000], ["M9", 55.540, 250.000], ["M9", 55.540, 254.000],
  ["M9", 55.540, 258.000], ["M9", 55.540, 292.000], ["M9", 55.540, 296.000], ["M9", 55.540, 300.000],
  ["M9", 55.540, 304.000], ["M9", 55.540, 308.000], ["M9", 55.540, 342.000], ["M9", 55.540, 346.000],
  ["M9", 55.540, 350.000], ["M9", 55.540, 354.000], ["M9", 55.540, 358.000], ["M9", 55.540, 392.000],
  ["M9", 55.540, 396.000], ["M9", 55.540, 400.000], ["M9", 55.540, 404.000], ["M9", 55.540, 408.000],
  ["M9", 105.540, 42.000], ["M9", 105.540, 46.000], ["M9", 105.540, 50.000], ["M9", 105.540, 54.000],
  ["M9", 105.540, 58.000], ["M9", 105.540, 92.000], ["M9", 105.540, 96.000], ["M9", 105.540, 100.000],
  ["M9", 105.540, 104.000], ["M9", 105.540, 108.000], ["M9", 105.540, 142.000], ["M9", 105.540, 146.000],
  ["M9", 105.540, 150.000], ["M9", 105.540, 154.000], ["M9", 105.540, 158.000], ["M9", 105.540, 192.000],
  ["M9", 105.540, 196.000], ["M9", 105.540, 200.000], ["M9", 105.540, 204.000], ["M9", 105.540, 208.000],
  ["M9", 105.540, 242.000], ["M9", 105.540, 246.000], ["M9", 105.540, 250.000], ["M9", 105.540, 254.000],
  ["M9", 105.540, 258.000], ["M9", 105.540, 292.000], ["M9", 105.540, 296.000], ["M9", 105.540, 300.000],
  ["M9", 105.540, 304.000], ["M9", 105.540, 308.000], ["M9", 105.540, 342.000], ["M9", 105.540, 346.000],
  ["M9", 105.540, 350.000], ["M9", 105.540, 354.000], ["M9", 105.540, 358.000], ["M9", 105.540, 392.000],
  ["M9", 105.540, 396.000], ["M9", 105.540, 400.000], ["M9", 105.540, 404.000], ["M9", 105.540, 408.000],
  ["M9", 155.540, 42.000], ["M9", 155.540, 46.000], ["M9", 155.540, 50.000], ["M9", 155.540, 54.000],
  ["M9", 155.540, 58.000], ["M9", 155.540, 92.000], ["M9", 155.540, 96.000], ["M9", 155.540, 100.000],
  ["M9", 155.540, 104.000], ["M9", 155.540, 108.000], ["M9", 155.540, 142.000], ["M9", 155.540, 146.000],
  ["M9", 155.540, 150.000], ["M9", 155.540, 154.000], ["M9", 155.540, 158.000], ["M9", 155.540, 192.000],
  ["M9", 155.540, 196.000], ["M9", 155.540, 200.000], ["M9", 155.540, 204.000], ["M9", 155.540, 208.000],
  ["M9", 155.540, 242.000], ["M9", 155.540, 246.000], ["M9", 155.540, 250.000], ["M9", 155.540, 254.000],
  ["M9", 155.540, 258.000], ["M9", 155.540, 292.000], ["M9", 155.540, 296.000], ["M9", 155.540, 300.000],
  ["M9", 155.540, 304.000], ["M9", 155.540, 308.000], ["M9", 155.540, 342.000], ["M9", 155.540, 346.000],
  ["M9", 155.540, 350.000], ["M9", 155.540, 354.000], ["M9", 155.540, 358.000], ["M9", 155.540, 392.000],
  ["M9", 155.540, 396.000], ["M9", 155.540, 400.000], ["M9", 155.540, 404.000], ["M9", 155.540, 408.000],
  ["M9", 205.540, 42.000], ["M9", 205.540, 46.000], ["M9", 205.540, 50.000], ["M9", 205.540, 54.000],
  ["M9", 205.540, 58.000], ["M9", 205.540, 92.000], ["M9", 205.540, 96.000], ["M9", 205.540, 100.000],
  ["M9", 205.540, 104.000], ["M9", 205.540, 108.000], ["M9", 205.540, 142.000], ["M9", 205.540, 146.000],
  ["M9", 205.540, 150.000], ["M9", 205.540, 154.000], ["M9", 205.540, 158.000], ["M9", 205.540, 192.000],
  ["M9", 205.540, 196.000], ["M9", 205.540, 200.000], ["M9", 205.540, 204.000], ["M9", 205.540, 208.000],
  ["M9", 205.540, 242.000], ["M9", 205.540, 246.000], ["M9", 205.540, 250.000], ["M9", 205.540, 254.000],
  ["M9", 205.540, 258.000], ["M9", 205.540, 292.000], ["M9", 205.540, 296.000], ["M9", 205.540, 300.000],
  ["M9", 205.540, 304.000], ["M9", 205.540, 308.000], ["M9", 205.540, 342.000], ["M9", 205.540, 346.000],
  ["M9", 205.540, 350.000], ["M9", 205.540, 354.000], ["M9", 205.540, 358.000], ["M9", 205.540, 392.000],
  ["M9", 205.540, 396.000], ["M9", 205.540, 400.000], ["M9", 205.540, 404.000], ["M9", 205.540, 408.000],
  ["M9", 255.540, 42.000], ["M9", 255.540, 46.000], ["M9", 255.540, 50.000], ["M9", 255.540, 54.000],
  ["M9", 255.540, 58.000], ["M9", 255.540, 92.000], ["M9", 255.540, 96.000], ["M9", 255.540, 100.000],
  ["M9", 255.540, 104.000], ["M9", 255.540, 108.000], ["M9", 255.540, 142.000], ["M9", 255.540, 146.000],
  ["M9", 255.540, 150.000], ["M9", 255.540, 154.000], ["M9", 255.540, 158.000], ["M9", 255.540, 192.000],
  ["M9", 255.540, 196.000], ["M9", 255.540, 200.000], ["M9", 255.540, 204.000], ["M9", 255.540, 208.000],
  ["M9", 255.540, 242.000], ["M9", 255.540, 246.000], ["M9", 255.540, 250.000], ["M9", 255.540, 254.000],
  ["M9", 255.540, 258.000], ["M9", 255.540, 292.000], ["M9", 255.540, 296.000], ["M9", 255.540, 300.000],
  ["M9", 255.540, 304.000], ["M9", 255.540, 308.000], ["M9", 255.540, 342.000], ["M9", 255.540, 346.000],
  ["M9", 255.540, 350.000], ["M9", 255.540, 354.000], ["M9", 255.540, 358.000], ["M9", 255.540, 392.000],
  ["M9", 255.540, 396.000], ["M9", 255.540, 400.000], ["M9", 255.540, 404.000], ["M9", 255.540, 408.000],
  ["M9", 305.540, 42.000], ["M9", 305.540, 46.000], ["M9", 305.540, 50.000], ["M9", 305.540, 54.000],
  ["M9", 305.540, 58.000], ["M9", 305.540, 92.000], ["M9", 305.540, 96.000], ["M9", 305.540, 100.000],
  ["M9", 305.540, 104.000], ["M9", 305.540, 108.000], ["M9", 305.540, 142.000], ["M9", 305.540, 146.000],
  ["M9", 305.540, 150.000], ["M9", 305.540, 154.000], ["M9", 305.540, 158.000], ["M9", 305.540, 192.000],
  ["M9", 305.540, 196.000], ["M9", 305.540, 200.000], ["M9", 305.540, 204.000], ["M9", 305.540, 208.000],
  ["M9", 305.540, 242.000], ["M9", 305.540, 246.000], ["M9", 305.540, 250.000], ["M9", 305.540, 254.000],
  ["M9", 305.540, 258.000], ["M9", 305.540, 292.000], ["M9", 305.540, 296.000], ["M9", 305.540, 300.000],
  ["M9", 305.540, 304.000], ["M9", 305.540, 308.000], ["M9", 305.540, 342.000], ["M9", 305.540, 346.000],
  ["M9", 305.540, 350.000], ["M9", 305.540, 354.000], ["M9", 305.540, 358.000], ["M9", 305.540, 392.000],
  ["M9", 305.540, 396.000], ["M9", 305.540, 400.000], ["M9", 305.540, 404.000], ["M9", 305.540, 408.000],
]

# clamp of the header length behind the register file
[[coverage.exclude]]
module = "mmf_session"
text = ["assign header_stored = (stage_header_length > HEADER_MAX)"]
reason = "stage_header_length is SESS_STAGE.header_length as mmf_ahb_regs holds it, which is already stored as at most 32 at the write, so the clamp's then arm has no input in mmf_top"
