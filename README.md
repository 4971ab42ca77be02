# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Placed top level](doc/images/mmf_top_place.png)

The picture is the placed top of run T7, drawn by flow/image.py (make flow-top writes build/mmf_top/4_place.png).
The partitions and SRAMs are grey, and each unit of the top has a colour of its own: the four adapters between
their SRAMs, the allocator (violet) and pass-through register (cyan) at mid-height, the session unit (dark blue)
and register file (olive) in the south, and the crossbar (pink) spread along the partitions' inner edges.

## Status

The design is not signed off. The partition `mmf_pipe` gives SIGNOFF PASS in all three modes (run R3). The top
`mmf_top` now has a fabric clock tree built from a hub at mid-height that meets its insertion and skew targets
with estimated wires in both functional modes, setup and hold repair after the tree, and a complete detailed
route with no violation (run T7). Extracted, the top still misses setup by 283.8 ps on crossbar line registers.
The timing ECO stage that repairs the routed database stopped twice with a segmentation fault in the repair's
unbuffer move. Without that move its repairs reached −50.4 ps of setup and −19.7 ps of hold, and then its
legalisation stopped on an adapter's SRAM, so no repaired database exists yet. `signoff` ran on the T7 route without the ECO: lock, design,
placement, grid, macros, drc, lvs, structure, crossings, equiv, rtl and gatesim pass there, and its other results are in
runs/T7_top_hub_tree.rst. The RTL is frozen (below). Figures come from the runs named in
runs/runs.csv, on the commits given there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | R3, bench of commit 5576226 |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,747 ps | bench of commit 5576226 |
| Testbench | at most 12 runs and 40 s | 10 runs pass; 31.7 s at a machine load of about 14 | bench of commit 5576226 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | bench of commit 5576226 |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 18 of 20; top 29 of 30, 17 of 20 | bench of commit 5576226 |
| Partition sign-off, every mode | SIGNOFF PASS | SIGNOFF PASS | R3 |
| Partition setup (SS) and hold (FF) | not negative | +12.1 ps, +4.9 ps | R3 |
| Partition static IR drop | 1.0% (its share of 3%) | 0.22% at 13.3 mW | R3 |
| Partition DRC and LVS | clean | clean | R3 |
| Pipe clock insertion and skew | 420 ps, 80 ps, both rate modes | 199 to 228 ps, 26 ps | R3 (flow report) |
| Pipe bus output branch | at most 240 ps at SS | 205 to 224 ps | R3 (flow report) |
| Fabric clock insertion and skew across levels | 600 ps, 100 ps | 489.4 to 550.0 ps, skew 60.6 ps at SS | T7 tree, `make clock-table` |
| Pipe clock insertion and skew, top in place | 420 ps, 80 ps, both rate modes | 210.7 to 236.5 ps, 23.5 ps | T7 tree, `make clock-table` |
| Top setup (SS) and hold (FF) | not negative | setup −283.8 ps, hold −54.2 ps (`bus_ready`) and −38.8 ps (fabric), extracted, before the ECO (open) | T7, `signoff` timing |
| Top routing | no violation | 0 violations after 14 detailed rounds, 0 antenna (`signoff` routing not yet read) | T7 |
| Top DRC and LVS | clean | `signoff` drc 3 of 3 (263 of 1,312 windows), lvs 7 of 7 | T7, without the ECO |
| Top global route overflow | none | 25 (open; detailed routing cleared it) | T7 |
| Gray pointer arrival spread | at most 500 ps, both rate modes | at most 17 ps on all 40 buses | T5, `make gray-spread` |
| Flat timing, full rate | not negative | setup −315 ps, hold −204 ps on the T5 tree (open) | T5, `make flat-timing` |
| Cells | about 227,000 placed | 8 x 34,039 + 87,151 = 359,463 placed on T5, taps aside (open) | R3, T5 |
| Top cells | 57,000 (`signoff` size) | 68,091 without buffers (open) | F1, T7 |
| Partition utilization | 58% | 73% after clock tree and hold repair (open) | R3 |
| Channels between partitions | at most 12 um | 10 um | T5, `make block-stats` |
| Outline | about 1.3 to 1 | 310.3 x 404.2 um | T5 |
| SLVT share | at most 35% | 0% of 375,542 cells (LVT and RVT only) | T5, `make block-stats` |
| Scan chains | at most 2,000 flops | 50 chains, longest 1,654; all 50 shift correctly | `make scan-sim`, T5 clock tree netlist |
| Mux output pulses in a rate switch | none under 500 ps, packets in order | 500 ps high and low on all eight, every packet in order | `make rate-switch-sim`, T5 clock tree netlist |
| No control output unknown after reset | none | 56 outputs, 21,905 checks, none unknown | `make four-state` |

Closed: the specification and review table, the models, the RTL at full size, the testbench with coverage and
the mutant bars, the per-mode constraints, the flow from synthesis to GDS at both levels, the partition's
sign-off, the top's clock tree targets with estimated wires, the top's detailed route, the gate-level scan shift
and rate-switch simulations, the four-state run, and CI.

Open, each in signoff/pending where `signoff` shows it:

- The top misses setup after extraction by 283.8 ps (TNS −126.2 ns on 2,154 endpoints), almost all on
  `u_crossbar/line_data` registers whose data crosses the spine from the session header and the adapters'
  read stages. Placement left them at −85.0 ps with ideal clocks, and the routed wires add the rest. The placer
  spread the line registers along the partitions' inner edges and put the session unit in the south, so the
  data crosses up to 300 um of spine before the line register. The next placement fences the crossbar and the
  session unit at mid-height beside the allocator, as the plan intends. The ECO
  stage (flow/eco_top.tcl) repairs setup and hold on the extracted database and routes the changes again. It
  ran in part on an older database, and on T7 it stopped twice in setup repair (a segmentation fault in the
  unbuffer move). Its third run keeps existing buffers and brought setup to −50.4 ps and hold to −19.7 ps, but
  its detailed placement stopped on a fixed SRAM of an adapter's fence group (DPL-0016), so no repaired
  database was written.
- The eight `bus_ready` inputs keep a hold miss of about 54 ps at FF. The partition's view holds them 60 ps after
  its pipe clock pin and needs them 317 ps before it at SS, while the top's budget counts from the pipe clock
  port (data may change at 0 ps and must arrive by 500 ps). A delay chain that meets hold at FF misses setup
  at SS, so the partition's own input path must become shorter. This is a finding against the hardened
  partition, not yet acted on.
- The block has more cells than estimated: the top alone synthesizes to 71,847 cells (run F1), the tree adds
  2,726 pad buffers and hold repair about 12,400 buffers, and hold repair adds 8,156 cells to each partition, so
  the partition's utilization is 73% against 58%.
- The pass-through register sits about 30% of the height from the south edge instead of at mid-height,
  because the two SRAM rows fill the north half of the spine. Its paths met timing at placement (run T4).
- Flat timing, the Gray pointer spread and the block figures last ran on the T5 tree, and the clock table on
  the T7 tree with the top's wires estimated. None has run on the routed top yet. The flat run counts the
  `bus_ready` budget from the pipe clock port, as the plan derives it.
- In scan shift the clock gates' test enable is held at 1, and OpenSTA then passes no rising edge through the
  kit's gate cell, so the flow's own scan-shift reports and the flat run leave the gated registers untimed
  (2,457 of 6,713 in the partition). `signoff` times them and passes the partition's scan shift.
- Surviving mutants: partition 91 and 101, top 8, 103, 104 and 111. Each is argued to change nothing that the
  specification defines (a `bus_empty` value while `bus_valid` is low, a state that nothing reads while the link
  is closed, a meta bit that the partition reads on no such beat, a synchronizer stage one cycle after its reset
  while its reader still waits, a header flag on beats that always arrive back to back). The arguments are
  not proofs, and no test tells these mutants apart.
- The bench's new order-record check stops pipe 6's clock for about 70 cycles outside reset, which the
  specification does not describe as normal operation, and its double-drop check relies on the adapters'
  packet spacing to make both lines drop in one cycle, which no check confirms.
- `signoff`'s routing, power, ir and the verdicts of its timing checks had not reported on the T7 route when
  this page was written (the timing reports above are read from its session files), and no check has run on a
  top that passed its ECO.
- The partition's placement predates commit fbaf345, which moved the fence join of placement repair into
  flow/fences.tcl without changing what it does. Its stamp therefore differs, and the T7 runs kept the existing
  partition with `make -o build/mmf_pipe/4_place.odb`. A clean build places it again.
- The kit's flop models race under Verilator (a two-flop chain acts as one), so the gate-level simulations use the
  flop and latch models in tb/gate/cell_state.v. `signoff` takes its cells from Liberty and is not affected.
- The Gray-pointer assertions of `mmf_cdc_fifo` can fire in the first pipe cycle of a simulation that starts from
  random register values, because the kit's reset-flop models clear only on a clock edge when the reset pin
  starts low. `signoff` starts its RTL bench runs from zeros, where they pass.

### RTL freeze

The RTL is frozen at commit 45d90a2, its last change. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The outlines stand as `die_area_um2` goals in
signoff/mmf_pipe.toml and signoff/mmf_top.toml (82 x 88 um and 310 x 405 um).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, ending with a line `N passed, N failed` |
| `make flow-pipe` | Partition from synthesis to placement, with its early views |
| `make flow-top` | Top from synthesis to placement |
| `make route-pipe` | Partition clock trees, routing, GDS and views after its placement |
| `make route-top` | Top clock tree, routing, timing ECO and GDS on the routed partition's views |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at each, then the scripts below |
| `make scan-sim`, `make rate-switch-sim` | Gate-level scan shift through all 50 chains, and the rate switch under traffic |
| `make four-state` | Four-state Icarus run of the top, no control output unknown after reset |
| `make flat-timing`, `clock-table`, `gray-spread`, `block-stats` | Flat timing, the per-mode clock table, Gray pointer spread, SLVT share, utilization and channels |
| `make model` | The two Murphi models (outside CI; needs Debian's `rumur`) |
| `make unit`, `make pytest`, `make bench` | Unit benches, reference model tests, signoff's bench at both levels |

Required tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7 platform
under `$FLOW_HOME`, Python 3 with pytest, and `rumur` for the models. `.ci/run` installs what is missing.

Keep `build/` as a link to a folder outside the checkout (for example under /var/cache) so that a fresh clone
starts empty.

## Documents

- doc/plan.rst: the specification of structure, latency, throughput, floorplan, clocks, power and test.
- doc/interface.rst: every port and register, and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
