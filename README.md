# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Placed top level](doc/images/mmf_top_place.png)

The picture is the placed top of run T20d, drawn by flow/image.py (make flow-top writes build/mmf_top/4_place.png).
The partitions and SRAMs are grey, and each unit of the top has a colour of its own: the four adapters between
their SRAMs, the allocator (violet) below the SRAM rows with the pass-through register's two halves (cyan) beside it,
the crossbar (pink) fenced across the spine below them, the session unit (dark blue) beside its SRAM in the
south-east, and the register file (olive) in the south-west.

## Status

The design is not signed off. The figures below come from several runs, each named in the table and in
runs/runs.csv with its commit.

- The partition `mmf_pipe` signs off: run R9 (commit 80929a5) gave SIGNOFF PASS in all three modes, with 28
  checks passing (`signoff` at commit 680c86a). R9 repairs slew with a 30% margin in the tree stage, which split
  the 91-sink FIFO net that broke the slew limit once routed on R8, so the route came out clean with no slew or
  capacitance violation on the extracted wires and the ECO changed nothing. The flow reports setup +22.0 ps and
  hold +5.9 ps in every mode (runs/R9_pipe_slew_margin.rst). Its utilization is 67% against 58%.
- The top `mmf_top` of the current RTL routes clean since run T22 (commit c05d893), which places the crossbar
  and the two lower adapters a second time over their fences at densities of their own and splits the `tm_in`
  pins over M5 and M7 (runs/T22_top_spread_fences.rst). Run T23 rebuilt it from a clean build on commit 76553e3:
  0 global-route overflows, and the detailed route went from 70,362 violations to 0 in 21 rounds. Its timing ECO
  repaired the design but its incremental route stopped (DRT-0206), so T23 has no routed ECO database. T23a is
  T23's clean route taken to final and GDS without the ECO, and `signoff` ran on it without drc, bench, coverage
  and mutants (runs/T23_top_rebuild_signoff.rst): routing, sdc, constrained, exceptions and levels pass for the
  first time on a top, lvs is clean, and slack (setup −170.7 ps, hold −15.7 ps), electrical (1,035 slew
  misses), ir (2.402%), clocks (clock slew 62.5 ps on 11 pins) and size are open. goals and record failed because
  the run left out the bench and the top has no row in runs/signoff.csv yet.
- Run T19 took T16's global route through the initial detailed route and one round, then the final database,
  extraction and GDS, without the ECO (runs/T19_top_first_pass_gds_signoff.rst). It is the first top of the
  current RTL with a GDS and the first on which `signoff` and the project's scripts ran, and it is not
  clean: 67,372 routing violations, setup −508.3 ps at SS and hold −45.1 ps at FF on the extracted wires.
  `signoff` on T19 failed lvs (1,173 shorts), drc (16 rules), ir (2.399% against 2%), slack (setup −508.3 ps,
  hold −55.5 ps) and electrical (3,349 slew violations), and passed lock, design, structure, equiv, bench,
  coverage, gatesim, grid, placement, crossings, rtl, mutants, macros, power, parasitics and corners; size is
  the pending item. The constraint audit took about 40 minutes a mode on one thread, and routing, sdc,
  clocks, constrained, exceptions, levels and goals had not reported when the run was stopped at the session's
  end.
- Run T20 (commit 00a54a5, runs/T20_top_crossbar_passthrough_sram_lead.rst) moved the pass-through register into
  two halves beside the allocator, fenced the crossbar at 35% below it, and clocks the SRAMs 50 ps ahead of the
  tree's target. The SRAM lead halved the hold buffers (3,510 against 6,408), and global routing left 26
  overflows, but the initial detailed route was unchanged (114,584), so the change missed what stops the router.
  The global placer packs the crossbar at its 60% target where its cells pull and leaves the rest of the fence
  empty. A pass-through fence across the whole spine stopped the timing-driven placer (RSZ-2008, T18 and T20).

`signoff` ran in full on the partition in runs R3, R6, R8 and R9, and in part on R6e and R7 (below). On the top of
the current RTL it ran on T19, short of seven checks (above). The function checks (bench 30 of 30, coverage, mutants) pass on the current
RTL. The RTL is frozen (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | `signoff` bench in run R6 |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,747 ps | `signoff` bench in run R6 |
| Testbench | at most 12 runs and 40 s | 10 runs pass; 31.7 s at a machine load of about 14, 53 s beside three place-and-route runs (over the limit) | bench of commits 5576226 and 511193f |
| Coverage, lines and branches | 90% | 100% and 100% at the top (636 of 638 points counted) | `signoff` coverage, commit 313044b |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 19 of 20 (commit 511193f); top 29 of 30, 17 of 20 (commit 313044b) | `signoff` mutants |
| Partition sign-off, every mode | SIGNOFF PASS | PASS, 28 checks; drc on 36 of 81 windows as `signoff` samples them | R9 |
| Partition setup (SS) and hold (FF) | not negative | every path met (`signoff` slack 54 of 54); flow report +22.0 ps and +5.9 ps | R9 |
| Partition clock slew | 60 ps at TT | within the limit (`signoff` clocks 21 of 21) | R9 |
| Partition `bus_ready` window (view) | open at the top | R4 386.1 ps before the pin at SS, 32.0 ps before at FF | R4 |
| Partition static IR drop | 1.0% (its share of 3%) | 0.23% (VDD) at 12.98 mW | R9 (`signoff` ir) |
| Partition DRC and LVS | clean | `signoff` drc and lvs pass; 0 detailed-route violations, no ECO route | R9 |
| Partition hold buffers, utilization | 58% utilization | 1,558 + 389 (scan shift) buffers, 67% (open) | R9 (flow report) |
| Pipe clock insertion and skew | 420 ps, 80 ps, both rate modes | 202.0 to 226.9 ps, 24.9 ps | R4 (flow report) |
| Pipe bus output branch | at most 240 ps at SS | 203.9 to 223.5 ps | R4 (flow report) |
| Fabric clock insertion and skew across levels | 600 ps, 100 ps | 480.9 to 539.1 ps, skew 58.2 ps at SS with estimated top wires (T16 tree); 509.7 to 674.4 ps, skew 164.7 ps on T19's extracted route, whose clock nets share its routing violations (open) | `make clock-table` on the T16 tree and on T19, both with R9 |
| Pipe clock insertion and skew, top in place | 420 ps, 80 ps, both rate modes | 198.4 to 226.1 ps, 26.0 ps on every partition, both rate modes | T19 with R9, `make clock-table` |
| Top setup (SS) and hold (FF), routed | not negative | setup −170.7 ps, hold −15.7 ps, extracted, clean route without the ECO (open) | T23a (flow report and `signoff` slack) |
| Top global route overflow | none | 0 (T22 1, T20d 26) | T23 |
| Top routing | no violation | 0 violations after 21 rounds, 0 antenna violations; `signoff` routing 6 of 6 | T23, T23a |
| Top DRC and LVS | clean | lvs clean on T23a; drc not run on T23a, 3 of 19 on T19's unfinished route (open) | T23a, T19 |
| Gray pointer arrival spread | at most 500 ps, both rate modes | at most 22.8 ps on all buses | T19 with R9, `make gray-spread` |
| Flat timing, every mode | not negative | full and reduced rate: setup −508.3 ps (4,107 endpoints; boundary paths from `scan_in` to pipe-tree chain heads −313.7 ps; +106.0 and +237.4 ps inside each partition), hold −52.7 ps (139 endpoints); scan shift: setup +660.8 ps, hold −41.0 ps, 44,176 gated registers untimed (open) | T19 with R9, `make flat-timing` |
| Cells | about 227,000 placed | 8 x 34,039 + 87,151 = 359,463 placed on T5, taps aside (open) | R3, T5 |
| Top cells | 57,000 (`signoff` size) | 68,216 without buffers and ties (open) | T19 (`signoff` size) |
| Channels between partitions | at most 12 um | 9.98 um (edges 5.05 to 11.54 um) | T19, `make block-stats` |
| Outline | about 1.3 to 1 | 310.3 x 404.2 um | T5 |
| SLVT share | at most 35% | 0% of 333,719 cells (LVT and RVT only) | T19 with R9, `make block-stats` |
| Scan chains | at most 2,000 flops | 50 chains, 70,265 flops, longest 1,661; all 50 shift correctly | `make scan-sim`, T19 netlist with R9's partition netlist |
| Mux output pulses in a rate switch | none under 500 ps, packets in order | 500 ps high and low on all eight, every packet in order, four starting states | `make rate-switch-sim`, T19 netlist with R9's partition netlist |
| No control output unknown after reset | none | 56 outputs, 21,905 checks, none unknown | `make four-state` |

Closed: the specification and review table, the models, the RTL at full size, the testbench with coverage and
the mutant bars, the per-mode constraints, the flow from synthesis to GDS at both levels, the partition's
sign-off on R9, a first top GDS of the current RTL (T19, not clean) with the project's scripts and all but seven
checks of `signoff` run on it, the gate-level scan shift and rate-switch simulations on T19's netlist, the four-state run, and CI.

Open, each in signoff/pending where `signoff` shows it:

- The top's timing. T23a misses setup by 170.7 ps on a clean route, 88 ps of it fabric tree skew between the
  allocator (clocked late) and the adapters, and the tree's own registers span 269.6 to 539.5 ps at SS. The
  ECO's incremental route stopped with DRT-0206 (a connectivity error at an input buffer of `src3_tdata`),
  whose cause has not been read. drc has not run on a clean top route. The IR drop over `u_pipe0` (2.402%)
  is unchanged from T19 and points at the grid or bump plan in the north-west.
- The crossbar's `credit_two` registers reach the adapters' read logic, ten levels deep, 44.8 to 75.2 ps late
  at placement in reduced rate now that the crossbar sits lower (T13, T14), and the tree's repairs have not
  cleared them.
- On global routes the fabric tree arrives 120 to 150 ps later than with estimated wires, unevenly between
  branches (T13), because its trunk and taps are long unbuffered wires. The top's ECO repairs the paths this
  skews, but a tree with shorter stages would keep the estimate.
- The top's drivers are sized for estimated wires and miss by 340 to 390 ps on global routes (T14 to T16). Repair
  on the global routes would spare the ECO most of that, but slew repair there did not finish a pass in 47
  minutes on T15. Setup and hold repair alone on global routes has not been tried.
- The top's timing ECO stage (flow/eco_top.tcl) has run through its repairs on T7 only, and its incremental
  routing of 7,083 buffered nets had not finished then. Slew and capacitance are now repaired after the tree
  as well, with the ECO's margins (7,100 buffers on T12), so that less is left to the ECO.
- The flow constraints time the pipe-tree chain heads for hold 60 ps early against the pipe clock's mean
  arrival, a bound taken with margin rather than measured. On R8 the flow's hold repair left two endpoints
  short in the flow constraints (`u_counters/sent_snapshot[27]/SI`, −19.6 ps), whose path was not read. The
  scan-shift mode's own report gives +6.3 ps there, and `signoff` slack passes.
- The partition's utilization is 67% after the scan chain order and hold repair (R7 to R9) against 58%.
- Flat timing, the clock table, the Gray pointer spread and the block figures ran on T19's extracted route with
  R9's extracted partition. T19's route is not clean and had no ECO, so its timing and fabric clock figures
  stand for that database only. The flat run's boundary paths from `scan_in` to the partitions' pipe-tree chain
  heads miss setup by up to 313.7 ps in the functional modes; these paths have not been read.
- The block has more cells than estimated: the top alone synthesizes to 71,847 cells (run F1), the tree adds
  about 2,200 to 2,700 pad buffers and hold repair 11,000 to 13,500 buffers.
- In scan shift the clock gates' test enable is held at 1, and OpenSTA then passes no rising edge through the
  kit's gate cell, so the flow's own scan-shift reports and the flat run leave the gated registers untimed.
  `signoff` times them and passed the partition's scan shift on R3 and R6.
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
- The scan chain order after the tree has run through the partition's own scan shift simulation on R9
  (`make scan-sim-pipe`: 5 of 5 chains, 6,708 flops, longest 1,633), and its rate switch passes too
  (`make rate-switch-sim-pipe`, 500 ps high and low). The top's 50 chains, ordered again after its tree, shift
  correctly on T19's netlist (`make scan-sim`), and its rate switch passes there.
- A release run of `make signoff` from a clean checkout has not been made in this form: it takes the
  partition and the top through the whole flow, several hours on this machine.

### RTL freeze

The RTL was frozen at commit 45d90a2. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. One change has followed: 313044b registers the under-run time-out
setting in each adapter, for the placement reports of runs T8 to T10. The bench (30 of 30), coverage and
mutants pass on it in `signoff`, as do the top unit benches and the four-state run. The outlines stand as
`die_area_um2` goals in signoff/mmf_pipe.toml and signoff/mmf_top.toml (82 x 88 um and 310 x 405 um).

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
