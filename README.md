# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Routed top level](doc/images/mmf_top_route.png)

The picture is the routed top of run T32 on the current RTL, before its ECO (a final stage run on the routed
database in a scratch folder), its GDS drawn on M2 to M7 by flow/image_gds.py (`make image-top`
draws the flow's own final GDS) in KLayout's default layer colours. The dense band in the middle is the spine:
the adapters between their SRAMs, the crossbar, the allocator and pass-through register at mid-height, and the
register file and session unit in the south. The eight partitions fill the two side columns, and their own
wiring shows as the regular grid beside the spine. The placement of run T31, with a colour for each unit, is
in doc/images/mmf_top_place.png.

## Status

The partition is signed off on the current RTL (run R14); its final cells fill 58.6% of its core against the 58%
target. The top is not signed off: its last detailed route (T31a) predates the RTL mends and scan-shift
constraints of commits 31c36ca to b524ddb, and its layout on the current RTL (T32) had not been routed at this
writing. Each figure names its run, and runs/runs.csv gives each run's commit: the partition's figures come from
commit f21cd79 (R14, same RTL and constraints as b524ddb), the top's from commits 24cb2ec (T32, to its detailed
route), 7942014 (T31 and T31a),
5f5f532 (T26) and 174da3a (T24), and the function figures from the tests of commit 24cb2ec.

- The partition `mmf_pipe` signs off on run R14 (runs/R14_pipe_link_mends.rst): `signoff run --record` from a
  clean checkout of commit f21cd79 gave SIGNOFF PASS in all three modes, with 26 checks passing and 8 not
  applicable. Setup +11.1 ps, hold +0.18 ps, static IR drop 0.20% against its 0.5%. Scan shift now times the
  4,256 registers behind clock gates, and the shift hold repair that this needs (1,043 buffers) takes the final
  cells to 58.6% of the core (88.5 x 95.1 um, 8,412 um2 against 8,500), over the 58% target.
- The top `mmf_top` (runs T24, T26 and T31, runs/T24_top_mid_height.rst, runs/T26_top_tree_unpad.rst and
  runs/T31_top_fence_taps.rst) is rebuilt on the new outline, 323.8 x 433.4 um (140,312 um2 against 146,000),
  with the pass-through register at mid-height beside the allocator and the crossbar between the upper adapters
  and that row. Its fabric tree is a trunk of equal buffered stages to a hub found from the allocator's fence,
  with one tap for each fenced unit, balanced on estimated wires and again on global routes. T31 read −131.6 ps
  on its global routes after a clock balance that did not converge (groups at 511.8 to 671.4 ps). Its detailed
  route (T31a, runs/T31a_top_first_route.rst) ended after its 40 rounds with 5 violations at one SRAM edge, and
  its final database and GDS, without the ECO, went through `signoff` without drc: size, IR drop (2.37% against
  2.5%), equivalence, the gate-level bench, crossings, grid and power pass; timing, slew, clocks and LVS (the
  route's 3 M6 shorts) do not. T31a's scan-shift figures come from the former scan-shift mode, which left the
  registers behind clock gates untimed.
- T32 is the top on the current RTL and flow (runs/T32_top_mended_rtl.rst). Its timing-driven global placement
  and its placement repair each stopped in the resizer (RSZ-2008, and a segmentation fault in
  `setupMoveSequence`), so the top's placement now keeps the resizer's full buffer list and its setup repairs skip
  the threshold-voltage swap moves. It places at −123.3 ps with ideal clocks and reads −161.1 ps and −5.7 ps of
  hold on its global routes after the clock balance. Its detailed route ended after 40 rounds with one M4
  short, and its extracted wires before the ECO read −173.9 ps at SS and −8.9 ps of hold at FF; the ECO stage
  was running at this writing.
- The testbench and mutants pass at both levels on the current tests (bench 30 of 30 on 24cb2ec; mutants of the
  partition on R14), and coverage passes in CI on the same tests, figures below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | `signoff` bench, tests3_top_final |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,749 ps | `signoff` bench, tests3_top_final |
| Testbench | at most 12 runs and 40 s | 10 runs pass in about 8.8 s of simulation | `signoff` bench, main_bench1 (b524ddb) |
| Coverage, lines and branches | 90% | 100% of lines and branches at the top | `signoff` coverage, CI on 74bebfa |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 19 of 20 (R14 record run); top 29 of 30, 17 of 20 (tests3_top_final, RTL before the mends) | `signoff` mutants |
| Partition sign-off, every mode | SIGNOFF PASS | PASS, 26 checks | R14 |
| Partition utilization | 58% | 58.6% (4,810 um2 of cells in an 8,215 um2 core) (fail) | R14 |
| Partition outline | 8,500 um2 | 8,412 um2 | R14 (`signoff` goals) |
| Partition static IR drop | 0.5% (its share of 3%) | 0.20% (VDD), 0.18% (VSS) at 13.45 mW | R14 (`signoff` ir) |
| Pipe clock insertion and skew | 420 ps, 80 ps, both rate modes | 200.7 to 234.8 ps, 33.5 ps | R14 (flow report) |
| Pipe bus output branch | at most 240 ps at SS | 204.8 to 231.8 ps | R14 (flow report) |
| Partition fabric insertion | (inside the 600 ps) | 227.4 to 258.0 ps at SS | R14 (flow report) |
| Top outline | 146,000 um2, about 1.3 to 1 | 323.8 x 433.4 um, 140,312 um2, 1.34 to 1 | T24 |
| Pass-through register | at mid-height | centred at 216.7 um of 433.4 um | T24 |
| Top global route overflow | none | 0 (T31 1 on M6, T29 0, T26 1) | T32 |
| Top detailed route | no violation | 1 after 40 rounds (an M4 short to VDD beside the pass-through register); T31a: 5 (3 shorts on M6, 2 spacing on M4, at one SRAM edge) | T32 |
| Top cell count | 144,000 | 68,499 logic cells (72,247 synthesized) | T31a (`signoff` size) |
| Top static IR drop | 2.5% (the top's share of 3%) | 2.37% VDD, 1.82% VSS at 113 mW | T31a (`signoff` ir) |
| Fabric clock insertion and skew across levels | 600 ps, 100 ps | 478.6 to 649.0 ps at SS, skew 170.3 ps (fail); top registers 519.9 to 649.0 ps, SRAMs 478.6 to 500.5 ps, u_pipe6 and u_pipe7 up to 623.6 and 629.1 ps | `make clock-table` on T31a with R12 |
| Pipe clock insertion and skew at the top | 420 ps, 80 ps, both rate modes | 201.0 to 232.7 ps, 30.3 ps | `make clock-table` on T31a with R12 |
| Top setup (SS) and hold (FF) | not negative | T32 (current RTL), extracted route before the ECO: −173.9 ps and −8.9 ps (open); T31a (earlier RTL), extracted route before any ECO: −198.4 ps (981 endpoints) and −63.5 ps at FF, −67.8 ps at SS | T32 (flow report, final stage without the ECO), T31a (`signoff` corners) |
| Gray pointer arrival spread | at most 500 ps, both rate modes | pass in both rate modes | `make gray-spread` on T31a with R12 |
| SLVT share, channels, partition utilization | 35%, 12 um, 58% | block-stats 20 of 20 pass (SLVT 0.0%, channels 4.93 to 11.66 um, 57.6%); the partition's final cells on R14 fill 58.6% of its core by the same count (fail; block-stats needs a routed top and was not run on R14) | `make block-stats` on T31a with R12 |
| Flat timing, every mode | not negative | setup −198.4 ps at SS in both rate modes, hold −63.5 ps at FF in every mode, scan shift setup +660.1 ps; inside the partitions +20.1 ps; bus outputs +333.7 ps and `bus_ready` +29.3 ps against `pipeN_clk_out` (open) | `make flat-timing` on T31a with R12 |
| Gate-level scan shift, partition | every chain | 5 of 5 chains, 6,709 flops, longest 1,633 | `make scan-sim-pipe`, R14 |
| Mux output pulses, partition | none under 500 ps | pass | `make rate-switch-sim-pipe`, R14 |
| No control output unknown after reset | none | 56 outputs, 21,905 checks, none unknown | `make four-state` |

Open, each in signoff/pending where `signoff` shows it:

- The top's sign-off. T31a (above) is the last routed top, on the RTL before the current mends. On its extracted
  route before any ECO, setup reads −198.4 ps at SS, from the allocator's grants to the clock gates and read
  pointers of adapter 3 (−180 ps over 50 endpoints), and from the shared reset synchronizer at the clock root to
  the adapters' write pointers (−172.6 ps over 111). Hold reads −63.5 ps at FF on adapter 3's port registers, and
  586 pins exceed the slew limit at SS. Its ECO stage (T31e) never reported a result: the machine that ran it was
  replaced before the run ended. T32, on the current RTL, needs two resizer work-rounds to place (above) and had
  not finished its ECO stage at this writing; on its global routes it reads −161.1 ps, with a scan input's bound
  into `u_pipe0` and the allocator's mirror block first, and −173.9 ps on its extracted route before the ECO
  (runs/T32_top_mended_rtl.rst). A synchronizer in each adapter (T30) stopped global placement in
  the same RSZ-2008 fault and was taken out; with the full buffer list it may now be tried again. The next step
  on the tree is the clock balance, whose rounds on global routes moved the latest groups from 643.1 to 671.4 ps
  (T31).
- The partition's utilization: R14's final cells fill 58.6% of its core against 58%, because its shift hold
  repair works to a 15 ps margin on every path in shift, which 1,043 buffers buy, while only 6 endpoints miss at
  0 ps before it. 846 of those buffers sit on scan links, which the chain order aims at 12 ps of hold slack
  while the shift repair asks for 15 ps (runs/R14_pipe_link_mends.rst). Ordering the chains for the shift
  repair's margin takes 317 of them off (trial R15, 58.2%), and a core sized for 57.8% as well reaches 57.3% but
  loses 6.5 ps of shift hold at a chain head on the route (trial R16), which the ECO stage does not repair in
  scan shift. Neither trial is committed; a shift hold repair in the partition's ECO stage is the next step.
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
- Surviving mutants: `signoff` still reports partition mutant 101 (R14) and top mutants 8, 103, 104 and 111
  (CI on 24cb2ec) as survivors, because its own proofs do not decide them within a minute. `make formal-mutants` proves 8, 101, 103, 104 and 111 equivalent, each group with a control that the proof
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
  the flop and latch models in tb/gate/cell_state.v and the partition's unit benches a race-free model of
  DFFASRHQNx1 in tests/unit/models, with their pin drives 1 fs after a clock edge. `signoff` takes its cells
  from Liberty and is not affected.
- Weaknesses of the newest tests. The top bench does not compare the bytes of a word that carries `bus_error`,
  checks the port levels alone for a fabric reset in the second half of a cycle, and holds a pipe in reset with
  fixed pass levels (half the cycles per source, 50 words per other pipe). The partition bench accepts the error
  flag on the word that holds a copy's last 32 bytes as well as on a word of its own, has no seeded run of an
  early-ended copy whose length equals its truncation length, and ends its `ctl_drained` window on the internal
  `write_open`. Its clock-stop flags still change at fabric edges, which the fast clock meets every 2.5 us.
  tests/unit/top/tb_datapath.sv still reads a line's error beat as 16 zero bytes, which the adapter's beat
  matches but the line protocol no longer states.
- Behaviour that the specification allows and a user may not expect. `ctl_drained` can be high in the first
  two fabric cycles after a pipe reset asserts, from the state before it. The fabric-side copies of
  `PIPE_SENT` and `PIPE_ERRORS` are not refreshed during a pipe reset or while a pipe clock is stopped, so they
  read their old values until one lag after the release. The mux's enable flops have no reset and are unknown at
  power-up until both pipe clocks have run (doc/interface.rst, Rate switching, asks for 6 ns of reset with both
  clocks running), and with the selected slow clock stopped during a reset of both domains the pipe side gets no
  clock until it runs again.
- Models and proofs. On the current RTL and models, `make model` at four threads passed all 10 runs within the
  300 s limit (the longest, `alloc_mirror`, in 238 s), and `make formal-mutants` passed its 4 crossbar and 6 link
  proofs. With the pipe reset edge and the clock stop both on, `reset_order` and `switch_reset` run past 300 s,
  so they run without them (doc/plan_models.rst).
- CI: `make test`, which `.ci/run` calls, passed its 13 steps in 16 min 10 s from a clean clone of 24cb2ec
  with an empty HOME, beside the top's placement and tree stages. Its top mutants on that commit: 29 of 30 and
  17 of 20, with the same survivors as before (8, 103, 104 and 111), which `make formal-mutants` proves
  equivalent on the current RTL. `.ci/run` itself, with its package installs, last passed in
  13 min 8 s on 74bebfa.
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
change. Two later commits mend faults that failing tests showed: c5d5b02 (the error beat in the truncation
cut, the port outputs at a fabric reset, `SRC_PACKETS` at the handshake, and the clock mux's reset) and b524ddb
(the link close on the fabric-side view of a pipe reset, and `ctl_drained`). Each has a test in tb/ or
tests/unit that failed before it and passes after it. e01d397 moves the flag copies into the allocator and
loads each offer register with its pipe's stop and mirror block a cycle early, for run T32's worst path from
the commit flag's copy into the allocator's second stage (−129.7 ps on global routes). `make formal-allocator`
proves every allocator output unchanged against the allocator before it. The outlines, the top's cell count and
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
| `make formal-allocator` | The proof that the allocator matches its reference before the retiming of its stop and commit flags (tests/formal/allocator_before.sv) at every output, with two controls |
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
