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
# the outer edge counts from the clock pin, where the top's budget starts
[[timing.port]]
name = "bus_ready"
modes = ["full_rate"]
input_ns = [0.0, 0.53]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bus_ready"
modes = ["reduced_rate"]
input_ns = [0.0, 0.63]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bus_*"
modes = ["full_rate"]
output_ns = [0.0, 0.57]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bus_*"
modes = ["reduced_rate"]
output_ns = [0.0, 0.67]
against = "pin"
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

# bit 14 of a line's meta is reserved in the line protocol
[[allow]]
what = "unread_input"
names = ["line0_meta[14]", "line1_meta[14]"]
reason = "meta bit 14 is reserved on every beat of the line protocol, so the partition reads nothing from it"

# clock-domain crossings between the fabric and pipe sides
[[crossing]]
scheme = "synchroniser"
from = ["drained", "g_line[*].u_fifo.g_read_back.u_read_sync.d", "g_line[*].u_fifo.u_write_sync.d", "u_clock.u_select", "u_counters.copy_ack", "u_counters.copy_request", "u_order.link_ack", "u_order.link_alive", "u_order_fifo.u_write_sync.d", "u_rx.link_request"]
gated_by = ["u_clock.u_slow_enable_second", "u_clock.u_fast_enable_second"]
reason = "Gray pointers of the three FIFOs, the link handshake, the drained and rate levels and the counter copy handshake, each into a two-flop mmf_sync; the rate select enters the glitch-free mux's enable chains gated by the other clock's closed enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_slow_enable_second", "u_clock.u_fast_enable_second"]
to = ["u_clock.u_fast_enable_first", "u_clock.u_slow_enable_first"]
gated_by = ["u_clock.u_select"]
reason = "the glitch-free mux: each clock's two-flop enable chain, on that clock's falling edge, samples whether the other clock's chain has closed, and the rate select gates that input"

[[crossing]]
scheme = "reset"
from = ["u_pipe_reset.u_second"]
reason = "the pipe side's synchronized reset, reported to the fabric side through a two-flop mmf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_order_fifo.g_lane[*].g_entry[*].value", "g_line[*].u_fifo.g_lane[*].g_entry[*].value"]
reason = "FIFO entries and order records are read only after the write pointer that covers them has passed its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counters.sent_snapshot", "u_counters.error_snapshot"]
reason = "the counter snapshots are loaded while the copy handshake holds them still and taken after its acknowledge is synchronized"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "pipe_rst_n"]
to = ["u_clock.u_select"]
reason = "the glitch-free mux's select flop is set to the fast clock asynchronously while both resets are low. Its enable flops take no reset and see the new select as they see a rate load, through each clock's two-flop chain on its falling edge, so one clock closes before the other opens. The release leaves the select unchanged, because no rate load comes while either side is in reset"

[[crossing]]
scheme = "other"
from = ["u_order_fifo.*", "u_out.*"]
to = ["scan_out"]
reason = "the pipe-tree scan chains end at scan_out ports, which the tester samples only in scan shift, when both trees run on scan_clk; which bit of these registers ends a chain follows from placement"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "pipe_rst_n"]
to = ["u_fab_reset.u_first", "u_fab_reset.u_second", "u_pipe_reset.u_first", "u_pipe_reset.u_second"]
reason = "each reset asserts asynchronously and is released through its own domain's two-flop reset synchronizer"
