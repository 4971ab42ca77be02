# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Placed top level](doc/images/mmf_top_place.png)

The picture is the placed top of runs T5 and T6, drawn by flow/image.py (make flow-top writes build/mmf_top/4_place.png);
the partitions and SRAMs are grey and each unit of the top has a colour of its own.

## Status

The design is not signed off. The partition `mmf_pipe` gives SIGNOFF PASS in all three modes (run R3). The top
`mmf_top` has a clock tree that misses its targets (run T5) and a first, time-bounded route without timing repair,
with 21,755 router violations, extracted and streamed to a GDS (run T6). On the top, `signoff` has run its lock,
design, bench, coverage, mutants and size checks, its early checks on the synthesized netlist, and its placement,
grid and macros checks on the routed top, which pass; its routing, timing, power and deck checks have not run on
the routed top yet. The RTL is frozen (below). Figures come from
the runs named in runs/runs.csv, on the commits given there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | R3, signoff bench |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,469 ps | R3, signoff bench |
| Testbench | at most 12 runs and 40 s | 10 runs pass; 49 to 64 s on a loaded machine (open) | R3, F1 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | R3, F1 |
| Mutants | 26 of 30, 14 of 20 | partition 28 of 30, 17 of 20; top 29 of 30, 17 of 20 | R3, F1 |
| Partition sign-off, every mode | SIGNOFF PASS | SIGNOFF PASS | R3 |
| Partition setup (SS) and hold (FF) | not negative | +12.1 ps, +4.9 ps | R3 |
| Partition static IR drop | 1.0% (its share of 3%) | 0.22% at 13.3 mW | R3 |
| Partition DRC and LVS | clean | clean | R3 |
| Pipe clock insertion and skew | 420 ps, 80 ps, both rate modes | 199 to 228 ps, 26 ps | R3 (flow report) |
| Pipe bus output branch | at most 240 ps at SS | 205 to 224 ps | R3 (flow report) |
| Top setup (SS) and hold (FF) | not negative | setup −479 ps extracted, hold −328 ps at global route, no repair (open) | T6 |
| Fabric clock insertion and skew across levels | 600 ps, 100 ps | 408 to 657 ps, skew 249 ps (open) | T5, `make clock-table` |
| Pipe clock insertion and skew, top in place | 420 ps, 80 ps, both rate modes | 210 to 236 ps, 23.5 ps | T5, `make clock-table` |
| Gray pointer arrival spread | at most 500 ps, both rate modes | at most 17 ps on all 40 buses | T5, `make gray-spread` |
| Flat timing, full rate | not negative | setup −315 ps, hold −204 ps (open) | T5, `make flat-timing` |
| Top routing | no violation | 21,755 violations after two detailed rounds, 0 antenna (open) | T6 |
| Top global route overflow | none | 24 after ten rounds (open) | T6 |
| Top DRC, LVS, IR drop | clean, clean, 2.0% | not run yet on the top's GDS | T6 |
| Cells | about 227,000 placed | 8 x 34,039 + 87,151 = 359,463 placed, taps aside (open) | R3, T5 |
| Top cells | 57,000 (`signoff` size) | 68,091 without buffers (open) | F1 |
| Partition utilization | 58% | 73% after clock tree and hold repair (open) | R3 |
| Channels between partitions | at most 12 um | 10 um | T5, `make block-stats` |
| Outline | about 1.3 to 1 | 310.3 x 404.2 um | T5 |
| SLVT share | at most 35% | 0% of 375,542 cells (LVT and RVT only) | T5, `make block-stats` |
| Scan chains | at most 2,000 flops | 50 chains, longest 1,654; all 50 shift correctly | `make scan-sim`, clock tree netlist |
| Mux output pulses in a rate switch | none under 500 ps, packets in order | 500 ps high and low on all eight, every packet in order | `make rate-switch-sim`, clock tree netlist |
| No control output unknown after reset | none | 56 outputs, 21,905 checks, none unknown | `make four-state` |

Closed: the specification and review table, the models, the RTL at full size, the testbench with coverage and
the mutant bars, the per-mode constraints, the flow from synthesis to GDS at both levels, the
partition's sign-off, the gate-level scan shift and rate-switch simulations, the four-state run, and CI.

Open, each in signoff/pending where `signoff` shows it:

- The top's fabric clock tree misses its targets. The far partitions' registers arrive at about 635 ps against
  600, the tree spreads over 249 ps against 100, the adapters' clock-gate enables miss setup by about
  330 ps, and 9,401 hold misses are left unrepaired, since neither repair ended a pass in half an hour (run T5).
  The next tree branches at mid-height on a fast trunk.
- The top's first routing pass (run T6) is bounded to the router's first two rounds and leaves 21,755
  violations. The routing, timing, power and deck checks of `signoff` have not run on it yet.
- The block has more cells than estimated: the top alone synthesizes to 71,847 cells (run F1), and hold repair adds
  8,156 cells to each partition, so the partition's utilization is 73% against 58%.
- The pass-through register sits about 30% of the height from the south edge instead of at mid-height,
  because the two SRAM rows fill the north half of the spine. Its paths met timing at placement (run T4).
- The bench takes 49 to 64 s on this machine under load, against 40 s. It took about 35 s before this session's
  two added cases, when the machine was idle, and it has not been timed idle since.
- Flat timing, the clock table, the Gray pointer spread and the block figures ran on the top's clock tree
  database with wires estimated from placement (run T5), not yet on the routed top. The flat run counts the
  `bus_ready` budget from the pipe clock port, as the plan derives it, where the top alone counts it from the
  partition view's clock pin (32 ps later at SS); that choice decides its hold result and is not settled.
- In scan shift the clock gates' test enable is held at 1, and OpenSTA then passes no rising edge through the
  kit's gate cell, so the flow's own scan-shift reports and the flat run leave the gated registers untimed
  (2,457 of 6,713 in the partition). `signoff` times them and passes the partition's scan shift.
- Surviving mutants lack a better test: partition 13, 14, 91 and 95, top 8, 103, 104 and 111.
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
| `make route-top` | Top clock tree, routing and GDS on the routed partition's views |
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
