# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Routed top level](doc/images/mmf_top_route.png)

The picture is the routed top of run T31a, its GDS drawn on M2 to M7 by flow/image_gds.py (`make image-top`
draws the flow's own final GDS) in KLayout's default layer colours. The dense band in the middle is the spine:
the adapters between their SRAMs, the crossbar, the allocator and pass-through register at mid-height, and the
register file and session unit in the south. The eight partitions fill the two side columns, and their own
wiring shows as the regular grid beside the spine. The placement of run T31, with a colour for each unit, is
in doc/images/mmf_top_place.png.

## Status

The partition is signed off. The top is not signed off yet: its first detailed route on the current outline
(T31a) misses setup by 198.4 ps and hold by 67.8 ps before any ECO, and runs T31a, T31 and T26 below say what
they have and have not passed. Each figure names its run, and runs/runs.csv gives each run's commit: the
partition's figures come from commit adfd6af (R12b; its rebuild R13 gave the same flow report), the top's from
commits 7942014 (T31 and T31a), 5f5f532 (T26) and 174da3a (T24), and the function figures from the tests of
commit 74bebfa and, for CI and the mutants, of b7aaa86.

- The partition `mmf_pipe` signs off on run R12: `signoff run --record` from clean checkouts of commit
  f3ebe10 and, with the current tests, of commit adfd6af gave SIGNOFF PASS in all three modes, with 26 checks
  passing and 8 not applicable
  (runs/R12_pipe_fanout_split.rst). Its core is sized for 57% of its final cells at the plan's aspect, and the
  final cells fill 57.6% of it (88.45 x 95.04 um, 8,406 um2 against 8,500). The tree stage splits nets of more
  than 32 loads before its slew repair, so the route is clean and the ECO changed nothing. Setup +10.7 ps and
  hold +6.5 ps (flow report), static IR drop 0.23% against its 0.5%.
- The top `mmf_top` (runs T24, T26 and T31, runs/T24_top_mid_height.rst, runs/T26_top_tree_unpad.rst and
  runs/T31_top_fence_taps.rst) is rebuilt on the new outline, 323.8 x 433.4 um (140,312 um2 against 146,000),
  with the pass-through register at mid-height beside the allocator and the crossbar between the upper adapters
  and that row. Its fabric tree is a trunk of equal buffered stages to a hub found from the allocator's fence,
  with one tap for each fenced unit, balanced on estimated wires and again on global routes. T31, on the
  current RTL and flow, read −131.6 ps on its global routes after a clock balance that did not converge
  (groups at 511.8 to 671.4 ps). Its detailed route (T31a, runs/T31a_top_first_route.rst) ended after its 40
  rounds with 5 violations at one SRAM edge, and its final database and GDS, without the ECO, went through
  `signoff` without drc: size, IR drop (2.37% against 2.5%), equivalence, the gate-level bench, crossings,
  grid and power pass; timing, slew, clocks and LVS (the route's 3 M6 shorts) do not. The ECO stage on that
  route (T31e) had not finished its incremental route at this writing.
- The testbench and mutants pass at both levels on the current tests (runs tests3_top_final and
  tests3_pipe_final), and coverage passes in CI on the same tests, figures below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | `signoff` bench, tests3_top_final |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,749 ps | `signoff` bench, tests3_top_final |
| Testbench | at most 12 runs and 40 s | 10 runs pass in 8.47 s of simulation | `signoff` bench, tests3_top_final |
| Coverage, lines and branches | 90% | 100% of lines and branches at the top | `signoff` coverage, CI on 74bebfa |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 19 of 20; top 29 of 30, 17 of 20 | `signoff` mutants, tests3_pipe_final and tests3_top_final |
| Partition sign-off, every mode | SIGNOFF PASS | PASS, 26 checks | R12 |
| Partition utilization | 58% | 57.6% (4,732 um2 of cells in an 8,209 um2 core) | R12 |
| Partition outline | 8,500 um2 | 88.45 x 95.04 um, 8,406 um2 | R12 (`signoff` goals) |
| Partition static IR drop | 0.5% (its share of 3%) | 0.23% (VDD), 0.22% (VSS) at 13.13 mW | R12 (`signoff` ir) |
| Pipe clock insertion and skew | 420 ps, 80 ps, both rate modes | 200.8 to 231.1 ps, 30.3 ps | R12 (flow report) |
| Pipe bus output branch | at most 240 ps at SS | 201.9 to 225.1 ps | R12 (flow report) |
| Partition fabric insertion | (inside the 600 ps) | 217.3 to 245.3 ps at SS | R12 (flow report) |
| Top outline | 146,000 um2, about 1.3 to 1 | 323.8 x 433.4 um, 140,312 um2, 1.34 to 1 | T24 |
| Pass-through register | at mid-height | centred at 216.7 um of 433.4 um | T24 |
| Top global route overflow | none | 1 on M6 (T29 0, T26 1, T24 5) | T31 |
| Top detailed route | no violation | 5 after 40 rounds (3 shorts on M6, 2 spacing on M4, at one SRAM edge); T26: 8, stopped in round 52 | T31a |
| Top cell count | 144,000 | 68,499 logic cells (72,247 synthesized) | T31a (`signoff` size) |
| Top static IR drop | 2.5% (the top's share of 3%) | 2.37% VDD, 1.82% VSS at 113 mW | T31a (`signoff` ir) |
| Fabric clock insertion and skew across levels | 600 ps, 100 ps | 478.6 to 649.0 ps at SS, skew 170.3 ps (fail); top registers 519.9 to 649.0 ps, SRAMs 478.6 to 500.5 ps, u_pipe6 and u_pipe7 up to 623.6 and 629.1 ps | `make clock-table` on T31a with R12 |
| Pipe clock insertion and skew at the top | 420 ps, 80 ps, both rate modes | 201.0 to 232.7 ps, 30.3 ps | `make clock-table` on T31a with R12 |
| Top setup (SS) and hold (FF) | not negative | extracted route before any ECO: −198.4 ps (981 endpoints) and −63.5 ps at FF, −67.8 ps at SS (open); T31's global routes −131.6 ps and −55.4 ps | T31a (`signoff` corners) |
| Gray pointer arrival spread | at most 500 ps, both rate modes | pass in both rate modes | `make gray-spread` on T31a with R12 |
| SLVT share, channels, partition utilization | 35%, 12 um, 58% | block-stats 20 of 20 pass (SLVT 0.0%, channels 4.93 to 11.66 um, 57.6%) | `make block-stats` on T31a with R12 |
| Flat timing, every mode | not negative | setup −198.4 ps at SS in both rate modes, hold −63.5 ps at FF in every mode, scan shift setup +660.1 ps; inside the partitions +20.1 ps; bus outputs +333.7 ps and `bus_ready` +29.3 ps against `pipeN_clk_out` (open) | `make flat-timing` on T31a with R12 |
| Gate-level scan shift, partition | every chain | 5 of 5 chains, 6,708 flops, longest 1,633 | `make scan-sim-pipe`, R12 |
| Mux output pulses, partition | none under 500 ps | pass | `make rate-switch-sim-pipe`, R12 |
| No control output unknown after reset | none | 56 outputs, 21,905 checks, none unknown | `make four-state` |

Open, each in signoff/pending where `signoff` shows it:

- The top's sign-off (T31a, above). On the extracted route before the ECO, setup reads −198.4 ps at SS, from
  the allocator's grants to the clock gates and read pointers of adapter 3 (−180 ps over 50 endpoints), and from
  the shared reset synchronizer at the clock root to the adapters' write pointers (−172.6 ps over 111). Hold
  reads −63.5 ps at FF on adapter 3's port registers, and 586 pins exceed the slew limit at SS. The ECO stage
  (T31e) repairs slew, setup and hold on that route and routes the 5,048 nets that it changed. Its first run
  had not ended at this writing, and its own timing (setup +0.3 ps, hold +5.0 ps) counts the changed nets
  without wires, so it is no result until the final stage extracts them. A synchronizer in each adapter (T30) stopped global placement in the resizer (RSZ-2008), and with the
  resizer's full buffer list its placement repair crashed, so that change was taken out. The next step is the
  clock balance, whose rounds on global routes moved the latest groups from 643.1 to 671.4 ps (T31).
- The fabric clock's insertion and skew. The clock table on T31a's extracted route gives 478.6 to 649.0 ps at
  SS and 170.3 ps of skew against 600 ps and 100 ps. The top's own registers spread from 519.9 to 649.0 ps, the
  SRAMs lead by the 50 ps that the tree keeps for their hold, and u_pipe6 and u_pipe7's registers reach 623.6
  and 629.1 ps, the other partitions 559.4 to 566.2 ps.
- `pipeN_bus_ready` against `pipeN_clk_out`: the partition samples it on its own pipe clock, which leads the
  forwarded clock by about 280 ps at SS, so the window allows the receiver only 200 ps after `pipeN_clk_out`
  at 1.0 GHz (500 ps at 750 MHz). A window of 500 ps missed by 274.0 ps in the flat run on T24's tree. The bus
  outputs' hold side against `pipeN_clk_out` had +0.5 ps at FF there, with no margin.
- The partition's hold cells, read by class on R12 (runs/R12_hold_classes.rst): 2,243 cells, 163.7 um2, where
  the stage logs count 1,487. Most serve the inner-edge inputs (1,218) and `bus_ready` (121), whose early input
  delay of 0 ps counts from the mean register, and the scan links between FIFO entries on different clock
  gates (453) and on the pipe tree (378). The fixes at their cause (an early input delay from the top's
  clock-to-output, `bus_ready` bounded from `pipeN_clk_out`, chains ordered by gated entry, a hold margin on the
  chain heads alone, and a repair with the fast corner alone) are not made yet. The partition meets 58%
  with the cells in.
- Surviving mutants: `signoff` still reports partition mutant 101 and top mutants 8, 103, 104 and 111 as
  survivors (runs tests3_pipe_final and tests3_top_final), because its own proofs do not decide them within a
  minute. `make formal-mutants` proves 8, 101, 103, 104 and 111 equivalent, each group with a control that the proof
  must refute. Mutant 8 is proved with one source per line, as the allocator grants them. For 101, 103 and 111
  the unchanged partition logic runs beside the mutated part, with the other clock domain free and one bit of
  each data lane. The proofs take up to about 7 minutes each, so they run outside CI. Top mutant 104
  loads `entry_header` of line 1 in u_pipe3 in every cycle, which changes an entry only when a line's two
  header beats arrive apart. The line protocol allows that, but in mmf_top the adapter sends a copy's second
  header beat in the cycle after the first, and `make formal-mutants` proves the receive side equivalent under
  that rule (`rx_entry_header`, 2 s, its control `rx_entry_first` refuted in 2 s). The rule itself rests on the
  RTL lines that the proof top cites, not on a proof. The partition unit bench also catches the mutant
  (`+test=header_wait`, `+beat_gap=30`).
- The sideband check follows the pipe reset synchronizer, and `bus_data` has no rule while valid is low. The
  double drop in test=registers still relies on the adapters' spacing, which the source ports do not show, and
  the partition unit bench checks it by construction. The order-record check still stops pipe 6's clock for
  about 70 cycles, because clocks within the specification neither make nor show two records at one pipe
  edge. The bench's pipe clocks run in two groups to keep the count of clock edges down.
- Test code: the unit bench tb_datapath still copies the top's data-path wiring, because the frozen RTL has no
  level below mmf_top without the partitions and register file. The proof harnesses share their port lists
  and receive-side copies through tests/formal/ports.svh and receive_copies.svh. `duplicates` does not read
  .svh files, so its count (162 pairs, most of them declaration shapes in the RTL) leaves those headers out.
  The gate benches have only been linted against the RTL since their shared code moved into headers, because
  no netlist was at hand.
- The kit's flop models race under Verilator (a two-flop chain acts as one), so the gate-level simulations use
  the flop and latch models in tb/gate/cell_state.v. `signoff` takes its cells from Liberty and is not affected.
- CI: `make test`, which `.ci/run` calls, passed its 13 steps in about 22 minutes from a clean clone of
  7fc67e7 with an empty HOME, beside the top's ECO route and a `signoff` run, over the 20 minutes that it aims
  at (18 min 9 s on 7ce9aeb beside a tree stage). Mutants on b7aaa86: 29 of 30 and 17 of 20, as before. `.ci/run` itself,
  with its package installs, last passed in 13 min 8 s on 74bebfa.
- A release run of `make signoff` from a clean checkout has not been made: it takes both levels through the
  whole flow, several hours on this machine.

### RTL freeze

The RTL was frozen at commit 45d90a2. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. Two changes have followed. 313044b registers the under-run
time-out setting in each adapter, for the placement reports of runs T8 to T10. b563f72 drives the allocator's
grant stop and mirror block from copies beside it, loaded from the register file's next-state logic, for T26's
setup paths from the south band (run T29). The copies hold the register file's values in every cycle. A third,
1deebca, gave each source adapter a reset synchronizer of its own, and was taken out again because the top's
global placement stopped with RSZ-2008 on it (run T30). The bench and mutants gave the same results after each
change. The outlines, the top's cell count and
the IR split between the levels joined the limits at the freeze (signoff/mmf_pipe.limits.toml and
signoff/mmf_top.limits.toml). The requirements estimated about 227,000 placed cells for the block. The top is
over it because the storage that the plan fixes (line registers, descriptors, adapter port and pair registers,
session table and pass-through bank) is about 16,400 flops on its own, so the top synthesizes to about 72,000
cells and the block to about 280,000 (8 x 26,000 + 72,000).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, in three lanes side by side, ending with a line `N passed, N failed` |
| `make flow-pipe` | Partition from synthesis to placement, with its early views |
| `make flow-top` | Top from synthesis to placement |
| `make route-pipe` | Partition clock trees, routing, GDS and views after its placement |
| `make route-top` | Top clock tree, routing, timing ECO and GDS on the routed partition's views |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at each, then the scripts below |
| `make scan-sim`, `make rate-switch-sim` | Gate-level scan shift through all 50 chains, and the rate switch under traffic |
| `make four-state` | Four-state Icarus run of the top, no control output unknown after reset |
| `make flat-timing`, `clock-table`, `gray-spread`, `block-stats` | Flat timing, the per-mode clock table, Gray pointer spread, SLVT share, utilization and channels |
| `make model` | The two Murphi models (outside CI; needs Debian's `rumur`) |
| `make handoff` | Hand-off views of both levels from their routed final databases into build/handoff/: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists with and without physical cells, each mode's SDC at each corner (doc/integration.rst) |
| `make pin-order-tables`, `make check-pin-order-top` | Pin order tables of both levels (flow/pin_order_*.csv) from their floorplans, and the top's table compared with its floorplan (CI compares the partition's) |
| `make formal-mutants` | The equivalence proofs of top mutants 8, 103, 104 and 111 and partition mutant 101, each group with a control |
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
- doc/integration.rst: the chip integrator's guide: views, clocks and modes, the rate switch, resets, scan, power,
  pin orders and what is open.
- runs/: the run table and a record of each run that decided something.
