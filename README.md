# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Routed top level](doc/images/mmf_top_route.png)

The picture is the final top of run T34 on the current RTL and R18's partition (runs/T34_top_reset_release.rst),
its GDS drawn on M2 to M7 by flow/image_gds.py (`make image-top`) in KLayout's default layer colours. The dense band in the middle is the spine:
the adapters between their SRAMs, the crossbar, the allocator and pass-through register at mid-height, and the
register file and session unit in the south. The eight partitions fill the two side columns, and their own
wiring shows as the regular grid beside the spine. The placement of run T31, with a colour for each unit, is
in doc/images/mmf_top_place.png.

## Status

The partition is signed off on the current RTL (run R18), with its final cells at 57.6% of its core. The top
is not signed off. Its newest final layout is T36, the whole top flow on the current RTL, grid and fence
script (commit 43a7b20). `signoff`'s clocks check passes on T36 in all three modes (15 of 15 items), and its
slack and electrical checks are open on it. T34 (one reset release flop per unit, RTL of commit 021161c) is
the newest top that went through most of `signoff`, the clock table and flat timing. Each figure names its
run, and runs/runs.csv gives each run's commit: the partition's figures come from commit cd88949 (R18, whose
record run was made again on a29e90c), the top's from commits 43a7b20 (T36, its clocks verdict from a4d2424),
f22d860 (T35), 021161c (T34 and T34c), 5734445 (T33b), d169e68 and cd88949 (T32e and T33), 24cb2ec (T32),
7942014 (T31 and T31a), 5f5f532 (T26) and 174da3a (T24), and the function figures from the tests of commit
7ceefbf and the bench run on c452325.

- The partition `mmf_pipe` signs off on run R18 (runs/R18_pipe_scan_in_bound.rst): `signoff run --record` from a
  clean checkout of commit cd88949 gave SIGNOFF PASS in all three modes, with 27 checks passing and 7 not
  applicable. Setup +14.4 ps, hold +3.2 ps, static IR drop 0.20% against its 0.5%. Scan shift times the 4,256
  registers behind clock gates; its hold is repaired on the extracted wires in the ECO stage (R17,
  runs/R17_pipe_shift_hold_eco.rst), so the shift repairs insert 33 buffers where R14's inserted 1,043, and the
  final cells fill 57.6% of the core (88.5 x 95.1 um, 8,412 um2 against 8,500).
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
- T32 (runs/T32_top_mended_rtl.rst) needed two resizer work-rounds to place: the top keeps the resizer's full
  buffer list, and its setup repairs skip the threshold-voltage swap moves. T32e is its ECO: the repairs
  reached −43.3 ps on estimated new nets, the incremental route of the repaired nets stuck at 42,816
  violations, and a full route of the repaired netlist reached 0. `signoff` on T32e passed 21 checks, the bench,
  gate-level bench, equivalence, crossings, grid, power and IR drop among them. Setup reads −123.9 ps at SS
  (788 endpoints, the reset synchronizer's fan-out into the adapters), 12 pins exceed the slew limit at SS,
  and DRC finds 4 M6 width markers on the clock trunk. T33 on the retimed allocator read −77.7 ps on its global
  routes (T32: −161.1 ps) with the allocator no longer among the worst paths, and its route stage ended with 0
  violations. Its final setup (−146.7 ps, and −141.0 ps on T33b) is lost on the reset synchronizer's one net
  to about 2,200 reset flops. T33b's `signoff` (runs/T34_top_reset_release.rst) found 8 clock leaf nets open
  where the ECO kept a clock wire to a register that it resized, IR drop over the 2.5% share (3.21% VSS),
  8 M6.W.3 markers on the double-width trunk and 5 slew pins.
- T34 gives each top unit a reset release flop behind the synchronizer (`mmf_reset_tree`), routes the clock
  trunk at the default width, and reroutes in the ECO only the clock nets of changed cells. Its final flow
  report reads −58.4 ps at SS (TNS −521.9 ps, from −42,006 ps on T33b) and +0.4 ps hold at FF; the worst path
  runs from a partition's `ctl_rate_now` through the register file's grant stop to the allocator. `signoff` run
  on its slack, electrical and LVS checks gives the same −58.4 ps (39 endpoints), hold met in every mode, 2
  pins 13 ps over the slew limit and LVS clean. The rest of `signoff`, stopped at 6,443 s, passed DRC and 17
  other checks and read 2.5147% of IR drop on VDD beside an upper SRAM (runs/T34_top_reset_release.rst). A
  second setup ECO on T34's ECO route (T34c, runs/T34c_top_second_eco.rst) read −5.8 ps on estimated wires and
  −50.3 ps once routed, on the session template's path to the crossbar lines, so it did not join the flow.
- T35 (runs/T35_top_rate_register.rst) registers `ctl_rate_now` in the register file, gives the SRAM grid a
  0.5 um halo so that the first rails beside the SRAMs get their vias, and clocks the SRAMs 35 ps ahead in
  place of 50 ps. Its global routes had no overflow and −114.1 ps inside the allocator, its route stage ended
  with 0 violations, and its ECO repaired to −7.6 ps on estimated wires and routed to 0 violations.
  `make signoff` on its flow failed `signoff`'s clock check: 10 allocator clock pins read up to 63.5 ps of
  slew at TT against 60 ps.
- T36 (runs/T36_top_fence_boxes.rst) puts each new cell of the tree and repair stages into the fence of the box
  that holds it. The bounding box of the pass-through's two boxes spans the allocator, so the allocator's leaf
  clock buffers had joined the pass-through and were legalised 20 to 32 um from their registers. T36's tree
  stage reads −4.3 ps (T35 −50.0 ps), its global routes −51.6 ps with no overflow, and its route and ECO route
  end with 0 violations. `signoff` on T36 reads −51.5 ps of setup at SS, and 40.4 ps at the worst register
  clock pin at TT (T35 63.5 ps).
- The testbench and mutants pass at both levels on the current tests (bench 30 of 30 on cd88949 in T32e's
  run; partition mutants 30 of 30 and 19 of 20 in R18's record run), and coverage passes in CI on the same
  tests, figures below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | `signoff` bench, tests3_top_final |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,749 ps | `signoff` bench, tests3_top_final |
| Testbench | at most 12 runs and 40 s | 10 runs pass in about 8.8 s of simulation | `signoff` bench, main_bench1 (b524ddb); 30 of 30 on T32e's run |
| Coverage, lines and branches | 90% | 100% of lines and branches at the top | `signoff` coverage, CI on 74bebfa |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 19 of 20 (R18 record run); top 29 of 30, 17 of 20 (tests3_top_final, RTL before the mends) | `signoff` mutants |
| Partition sign-off, every mode | SIGNOFF PASS | PASS, 27 checks | R18 |
| Partition utilization | 58% | 57.6% (4,731 um2 of cells in an 8,215 um2 core) | R18 (`signoff`, block-stats by hand) |
| Partition outline | 8,500 um2 | 8,412 um2 | R18 (`signoff` goals) |
| Partition static IR drop | 0.5% (its share of 3%) | 0.20% (VDD), 0.18% (VSS) at 13.29 mW | R18 (`signoff` ir) |
| Pipe clock insertion and skew | 420 ps, 80 ps, both rate modes | 196.7 to 233.3 ps, 34.8 ps | R18 (flow report) |
| Pipe bus output branch | at most 240 ps at SS | 200.3 to 229.6 ps | R18 (flow report) |
| Partition fabric insertion | (inside the 600 ps) | 222.2 to 253.4 ps at SS | R18 (flow report) |
| Top outline | 146,000 um2, about 1.3 to 1 | 323.8 x 433.4 um, 140,312 um2, 1.34 to 1 | T24 |
| Pass-through register | at mid-height | centred at 216.7 um of 433.4 um | T24 |
| Top global route overflow | none | 1 on M2 before the clock balance's incremental rounds (T33 0) | T34 |
| Top detailed route | no violation | 0 after the route stage and after the ECO's full route (T34, T35, T36); `signoff` drc passes on T34 | T34, T35, T36 |
| Top cell count | 144,000 | 68,282 logic cells (72,006 synthesized) | T32e (`signoff` size) |
| Top static IR drop | 2.5% (the top's share of 3%) | VSS passes, VDD 2.5147% (17.6 mV beside an upper SRAM, fail); T33b read 3.21% VSS | T34 (`signoff` ir) |
| Fabric clock insertion and skew across levels | 600 ps, 100 ps | 487.5 to 597.2 ps at SS, skew 109.7 ps (fail); top registers 519.6 to 568.5 ps, partitions 540.9 to 597.2 ps, SRAMs 487.5 to 502.5 ps (50 ps lead, 35 ps from T35) | `make clock-table` on T34 with R18 |
| Pipe clock insertion and skew at the top | 420 ps, 80 ps, both rate modes | 199.9 to 234.9 ps, 34.8 ps | `make clock-table` on T34 with R18 |
| Top setup (SS) and hold (FF) | not negative | T36: −51.5 ps over 74 endpoints (session template to the crossbar lines), hold met in every mode (open); T34: −58.4 ps over 39 endpoints | T36, T34 (`signoff` slack) |
| Top clock pin slew at TT | at most 60 ps | 40.4 ps on `g_source[2].u_adapter/rpp[7][0]`, 0 of 16,641 pins over (pass) | T36 (`signoff` clocks) |
| Top port registers' fabric clock arrival | within 50 ps of the mean (500 ps in scan shift), every mode and corner | at most 24.6 ps (FF), 1,961 port registers (1,970 in scan shift) (pass) | T36 (`signoff` clocks) |
| Gray pointer arrival spread | at most 500 ps, both rate modes | pass in both rate modes | `make gray-spread` on T31a with R12 |
| SLVT share, channels, partition utilization | 35%, 12 um, 58% | block-stats 20 of 20 pass (SLVT 0.0%, channels at most 11.66 um, partition 57.6%) | scripts/block_stats.py on R18 with T32e's top |
| Flat timing, every mode | not negative | setup −77.9 ps at SS in both rate modes (`ctl_rate_now`), hold +2.3 ps at FF, scan shift setup +661.4 ps; inside the partitions +27.7 ps; bus outputs +336.4 ps and `bus_ready` +38.3 ps against `pipeN_clk_out` (open) | `make flat-timing` on T34 with R18 |
| Gate-level scan shift, partition | every chain | 5 of 5 chains, 6,709 flops, longest 1,633 | `make scan-sim-pipe`, R18 |
| Mux output pulses, partition | none under 500 ps | pass | `make rate-switch-sim-pipe`, R18 |
| No control output unknown after reset | none | 56 outputs, 21,905 checks, none unknown | `make four-state` |

Open, each in signoff/pending where `signoff` shows it:

- The top's sign-off. T36 reads −51.5 ps at SS over 74 endpoints and 6 pins over the slew limit at SS
  (335.6 ps against 320 ps); the rest of `signoff` has not run on it. The session template's
  path to the crossbar lines (−51.5 ps on T36, −50.3 ps after a second ECO on T34c) is structural: the
  template registers sit beside the session SRAM in the south band, about 250 um from the lines, and must move
  towards the crossbar (into its fence) or be presented a cycle earlier. `src3_tvalid` into adapter 3
  (−26.7 ps on T34c) and the adapters' data clock gate enables (−12.8 ps) remain after it.
- The top's static IR drop. T34 reads 2.5147% on VDD beside an upper SRAM, on a rail that had no via inside
  the SRAM grid's 2 um halo; T35's grid (0.5 um halo) gives those rails their vias, and has not been through
  `signoff` ir yet.
- The fabric clock's skew. On T34 the clock table gives 487.5 to 597.2 ps at SS, skew 109.7 ps against 100 ps,
  from the SRAMs' 50 ps lead. T35 and T36 lead them by 35 ps. T36's partitions' registers read 564.6 to
  579.4 ps on global routes against the balance's 575 ps target, so the 600 ps insertion has little margin. The
  clock table has not run on T36.
- The partitions' `fab_clk` pins. On T36's final wires a probe that times every clock pin at TT reads 58.0 to
  85.1 ps at the eight partition pins, each driven by one BUFx12 about 50 um away. `signoff`'s clock check
  counts the top's registers and not these macro pins, and the partition's view gives its pin-to-register
  latency as one figure, independent of that slew, so only flat timing sees its effect.
- Flat timing on T34 also finds `u_regs/addr_q` to `u_pipe0/u_counters/cnt_ack` at −15.4 ps, which the top's
  ECO does not see, because it times the partition by its view.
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
- Surviving mutants: `signoff` still reports partition mutant 101 (R18) and top mutants 8, 103, 104 and 111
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
  two fabric cycles after a pipe reset asserts, from the state before it. The mux's enable flops have no reset and are unknown at
  power-up until both pipe clocks have run (doc/interface.rst, Rate switching, asks for 6 ns of reset with both
  clocks running), and with the selected slow clock stopped during a reset of both domains the pipe side gets no
  clock until it runs again.
- Models and proofs. On the current RTL and models, `make model` at four threads passed all 10 runs within the
  300 s limit (the longest, `alloc_mirror`, in 238 s), and `make formal-mutants` passed its 4 crossbar and 6 link
  proofs. With the pipe reset edge and the clock stop both on, `reset_order` and `switch_reset` run past 300 s,
  so they run without them (doc/plan_models.rst).
- CI: `make test`, which `.ci/run` calls, passed its 13 steps in 23 min 10 s from a clean clone of 7ceefbf
  with an empty HOME, while the top's detailed route and `signoff` ran beside it (16 min 10 s on an idle
  machine at 24cb2ec). `.ci/run` itself, with its package installs, last passed in 13 min 8 s on 74bebfa.
  `make handoff-pipe` on R18 passed (every view, each mode's SDC from the current constraints).
  `make formal-allocator` passed (the proof in 371 s, its two controls refuted); `make model` ran only its two
  allocator models on the retimed RTL, which do not read the RTL.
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
