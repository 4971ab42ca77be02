# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Placed top level](doc/images/mmf_top_place.png)

The picture is the placed top of run T8, drawn by flow/image.py (make flow-top writes build/mmf_top/4_place.png).
The partitions and SRAMs are grey, and each unit of the top has a colour of its own: the four adapters between
their SRAMs, the allocator (violet) and pass-through register (cyan) at mid-height, the crossbar (pink) fenced
across the spine below them, the session unit (dark blue) below the crossbar and the register file (olive) in
the south.

## Status

The design is not signed off. Recent work changed both levels, so the figures below come from several runs,
each named in the table and in runs/runs.csv with its commit.

- The partition `mmf_pipe` gave SIGNOFF PASS in all three modes in run R3 (commit a36c590). Its outer edge is
  now timed from the partition's clock pin, where the top's budget starts (commits b4cd8af and 2285976), and it
  has a timing ECO stage of its own. Run R4 placed and routed it again with the new `bus_ready` constraint
  (−0.9 ps of setup on one bus output before its ECO, hold +2.9 ps). The bus output constraint that followed
  (2285976) gave setup +3.1 ps and hold +2.9 ps in `signoff`'s timing on R4 with its ECO, but 65 slew
  violations, and the partition has not been signed off again. R4's placement also ends one scan chain on a
  synchronizer's first stage, which the stitcher now avoids (f23f173). Run R5 built the partition again with
  these fixes: its flow report misses setup by 23.4 ps on `bus_valid`, from the pipe reset synchronizer, which
  sits away from the outer edge, and `signoff` has not run on it.
- The top `mmf_top` of run T7 has a complete detailed route (0 violations) and a fabric tree that meets its
  targets with estimated wires. Extracted, it misses setup by 283.8 ps on crossbar line registers. With the R4
  partition's views its hold miss at FF drops from −54.2 ps to −37.6 ps, and the `bus_ready` window is open.
  The timing ECO stage now works through its repairs on that route (slew, setup to −0.001 ps and hold to
  −17.4 ps with estimated wires on new nets), but its incremental routing had not finished when this page was
  written, so no repaired top exists yet.
- Fencing the crossbar in a strip across the spine (run T8) took the top through placement and the tree with
  setup +5.8 ps and hold +8.8 ps, against −36.0 ps and −54.0 ps on T7, but global routing then overflowed at
  the strip's west end (494 overflows). A fence over the whole lower spine (run T9) and the strip with a leg
  down each side (run T10) did worse at placement, each on the register file's paths to the adapters. The flow
  keeps T8's strip.

`signoff` ran in full on the partition (R3). On the T7 top without its ECO, routing, power, ir, sdc, clocks,
constrained, exceptions, levels and goals did not report before their run was stopped, slack is open and
electrical fails (below), and the other checks pass (runs/T7_top_hub_tree.rst). The RTL is frozen (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | R3, bench of commit 5576226 |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,747 ps | bench of commit 5576226 |
| Testbench | at most 12 runs and 40 s | 10 runs pass; 31.7 s at a machine load of about 14, 53 s beside three place-and-route runs (over the limit) | bench of commits 5576226 and 511193f |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | bench of commit 5576226 |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 19 of 20; top 29 of 30, 17 of 20 | bench of commit 511193f |
| Partition sign-off, every mode | SIGNOFF PASS | SIGNOFF PASS on R3; not run since the new port constraints | R3 |
| Partition setup (SS) and hold (FF) | not negative | R3 +12.1 ps, +4.9 ps; R4 with its ECO +3.1 ps, +2.9 ps (`signoff` slack, pin-timed outer edge) | R3, R4 |
| Partition slew and capacitance | within Liberty's limits | R3 clean; R4 65 slew violations at SS, worst 445 ps (open) | R3, R4 (`signoff` electrical) |
| Partition `bus_ready` window (view) | open at the top | R3 317.3 ps before the pin at SS, 60.2 ps after at FF (closed); R4 386.1 ps before, 32.0 ps before (open) | R3, R4 |
| Partition static IR drop | 1.0% (its share of 3%) | 0.22% at 13.3 mW | R3 |
| Partition DRC and LVS | clean | clean | R3 |
| Pipe clock insertion and skew | 420 ps, 80 ps, both rate modes | 202.0 to 226.9 ps, 24.9 ps | R4 (flow report) |
| Pipe bus output branch | at most 240 ps at SS | 203.9 to 223.5 ps | R4 (flow report) |
| Fabric clock insertion and skew across levels | 600 ps, 100 ps | 489.4 to 550.0 ps, skew 60.6 ps at SS | T7 tree, `make clock-table` |
| Pipe clock insertion and skew, top in place | 420 ps, 80 ps, both rate modes | 210.7 to 236.5 ps, 23.5 ps | T7 tree, `make clock-table` |
| Top setup (SS) and hold (FF), routed | not negative | setup −283.8 ps, hold −37.6 ps with R4's views, extracted, before the ECO (open) | T7, ECO stage's extraction |
| Top setup and hold after the tree | not negative | +5.8 ps and +8.8 ps with estimated wires (not routed) | T8 |
| Top routing | no violation | T7 0 violations after 14 detailed rounds, 0 antenna | T7 |
| Top DRC and LVS | clean | `signoff` drc 3 of 3 (263 of 1,312 windows), lvs 7 of 7 | T7, without the ECO |
| Top global route overflow | none | T7 25, T8 494 (open) | T7, T8 |
| Gray pointer arrival spread | at most 500 ps, both rate modes | at most 17 ps on all 40 buses | T5, `make gray-spread` |
| Flat timing, full rate | not negative | setup −315 ps, hold −204 ps on the T5 tree (open) | T5, `make flat-timing` |
| Cells | about 227,000 placed | 8 x 34,039 + 87,151 = 359,463 placed on T5, taps aside (open) | R3, T5 |
| Top cells | 57,000 (`signoff` size) | 68,091 without buffers (open) | F1, T7 |
| Partition utilization | 58% | 72% after clock tree and hold repair (open) | R4 |
| Channels between partitions | at most 12 um | 10 um | T5, `make block-stats` |
| Outline | about 1.3 to 1 | 310.3 x 404.2 um | T5 |
| SLVT share | at most 35% | 0% of 375,542 cells (LVT and RVT only) | T5, `make block-stats` |
| Scan chains | at most 2,000 flops | 50 chains, longest 1,654; all 50 shift correctly | `make scan-sim`, T7 routed netlist with R4's partition netlist |
| Mux output pulses in a rate switch | none under 500 ps, packets in order | 500 ps high and low on all eight, every packet in order, four starting states | `make rate-switch-sim`, T7 routed netlist with R4's partition netlist |
| No control output unknown after reset | none | 56 outputs, 21,905 checks, none unknown | `make four-state` |

Closed: the specification and review table, the models, the RTL at full size, the testbench with coverage and
the mutant bars, the per-mode constraints, the flow from synthesis to GDS at both levels, the partition's
sign-off on R3, the top's clock tree targets with estimated wires, the top's detailed route, the gate-level
scan shift and rate-switch simulations, the four-state run, and CI.

Open, each in signoff/pending where `signoff` shows it:

- The top misses setup after extraction by 283.8 ps on T7, almost all on `u_crossbar/line_data` registers,
  because the placer spread the line registers along the partitions' inner edges and a source's select then
  fans out over 90 µm (runs/T7_top_hub_tree.rst). The crossbar strip of run T8 removes those paths
  (line registers +62.0 ps at placement, the top +5.8 ps after the tree) but overflows at its west end, where
  the 1,200 wires of the west lines leave a 28 µm strip (runs/T8_top_crossbar_fence.rst). Taller fences (T9,
  T10) keep the crossbar clean but lengthen the register file's paths to the adapters (below).
- The register file's `underrun_cycles` registers reach the adapters' idle counters across the spine, which
  missed setup by 63.0 ps (T8), 125.4 ps (T9) and 146.8 ps (T10) at placement and decide between the crossbar
  fences. Each adapter now registers the setting (313044b), which cuts the wire in two. A first placement of
  that RTL with T8's strip (run T11) reads −25.0 ps in reduced rate, on an adapter's clock-gate enable, and
  −137.3 ps in full rate on a path that was not read.
- The timing ECO stage (flow/eco_top.tcl) repairs slew, setup and hold on the extracted route and routes the
  touched nets again. On T7 it has run through its repairs only: the routing of 7,083 buffered nets and 2,838
  hold buffers had not finished. Its earlier failures are in its commit messages: an unbuffer crash in setup
  repair, a legalisation stop on a fenced SRAM, a hold repair that stalled and added buffers without end, and a
  detailed route that crashed after extraction in the same session. The partition's ECO (flow/eco_pipe.tcl)
  has run to the end: 13 nets, 0 violations.
- The top's `signoff` on T7 showed 2,079 slew and 4 capacitance violations at SS: the scan enable and the
  `scan_mode` nets, long crossbar nets, and the partitions' scan outputs, whose `BUFx2` drivers reach 706 ps
  of slew on the top's wires. The ECO's design repair aims 30% under the limit, because new nets are timed with
  estimated wires, which read about half the extracted slew. `scan_mode` still read 595 ps after that repair,
  and a partition output buffer stronger than `BUFx2` is not yet in the partition flow.
- Most hold buffers come from scan chains: in the partition 4,257 scan inputs are within the 8 ps hold margin
  before repair, because the chains are stitched by location before the tree. Stitching again after the tree in
  falling order of clock arrival should remove most of the partition's 5,627 hold buffers and bring its
  utilization from 72% towards 58%. It has not been tried.
- The partition's bus outputs read −12.4 ps after its ECO (flow report), because their budget counted from the
  register nearest the tree's mean, and the ECO moved that choice by 16.2 ps. Timed from the clock pin, the
  same route passes (`signoff` setup +3.1 ps). R4's re-placement left 65 slew violations, which the partition's
  ECO stage now repairs before timing; that has not run yet.
- Flat timing, the Gray pointer spread and the block figures last ran on the T5 tree, and the clock table on
  the T7 tree with estimated wires. None has run on a routed and repaired top.
- The block has more cells than estimated: the top alone synthesizes to 71,847 cells (run F1), the tree adds
  about 2,200 to 2,700 pad buffers and hold repair 11,000 to 13,500 buffers, and hold repair adds about 5,600
  cells to each partition.
- The pass-through register sits about 30% of the height from the south edge instead of at mid-height,
  because the two SRAM rows fill the north half of the spine. Its paths met timing at placement (run T4).
- In scan shift the clock gates' test enable is held at 1, and OpenSTA then passes no rising edge through the
  kit's gate cell, so the flow's own scan-shift reports and the flat run leave the gated registers untimed.
  `signoff` times them and passed the partition's scan shift on R3.
- Surviving mutants: partition 101, top 8, 103, 104 and 111. For each, a hand argument says that it changes
  nothing at a port under legal inputs: a meta bit that the partition reads on no such beat (8), a
  synchronizer stage that differs only in the cycle after its reset while every reader of it waits (103, 111),
  header beats that always arrive back to back (104, seen in all 345 pairs of the ten runs), and clears in the
  closed link state of values that are already clear (101). The arguments are not proofs, and no test tells
  these mutants apart. Partition mutant 91 is now caught by the check of the bus sideband while valid is low.
- The bench's order-record check stops pipe 6's clock for about 70 cycles outside reset, which the
  specification does not describe as normal operation, and its double-drop check relies on the adapters'
  packet spacing to make both lines drop in one cycle, which no check confirms. The new sideband check is blind
  for four pipe edges around a pipe reset and does not cover `bus_data`. The bench took 53 s beside three
  place-and-route runs, over the 40 s limit.
- Test code repeats itself: the four-state bench and the gate-level benches copy blocks of the top bench, and
  a unit bench copies the top's datapath wiring (`duplicates` lists them).
- The kit's flop models race under Verilator (a two-flop chain acts as one), so the gate-level simulations use the
  flop and latch models in tb/gate/cell_state.v. `signoff` takes its cells from Liberty and is not affected.
- The Gray-pointer assertions of `mmf_cdc_fifo` can fire in the first pipe cycle of a simulation that starts from
  random register values, because the kit's reset-flop models clear only on a clock edge when the reset pin
  starts low. `signoff` starts its RTL bench runs from zeros, where they pass.

### RTL freeze

The RTL was frozen at commit 45d90a2. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. One change has followed: 313044b registers the under-run time-out
setting in each adapter, for the placement reports of runs T8 to T10. The top bench, the top unit benches and
the four-state run pass on it; coverage and mutants have not run on it, and the flow only to placement (T11). The outlines stand as `die_area_um2` goals in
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
