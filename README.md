# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Placed top level](doc/images/mmf_top_place.png)

The picture is the placed top of run T4, drawn by flow/image.py (make flow-top writes build/mmf_top/4_place.png);
the partitions and SRAMs are grey and each unit of the top has a colour of its own.

## Status

The figures below come from the runs named in runs/runs.csv, on the commits given there. The design is not
signed off. The partition is routed to a GDS with its views, and `signoff` has run its timing, layout, structure,
crossings and deck checks on it. The top is placed only, and `signoff` has run its lock, design, bench, mutants
and early checks there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | B1, signoff bench on mmf_top |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,470 ps, 10 fabric + 6 pipe cycles by design | B1, doc/plan.rst |
| Testbench | ten runs pass, under 40 s | 30 of 30 items, about 35 s | B1 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | M2 |
| Partition placed at SS | WNS at least -50 / -67 ps | -3.3 / +11.9 ps, scan shift +826 ps | P2 |
| Partition routed, extracted, SS setup | slack not negative | +0.2 ps full rate, +21.1 reduced, +637.5 scan shift | R2 |
| Partition routed, FF hold | slack not negative | +4.9 ps functional, +6.7 ps scan shift; signoff timing group passes | R2 |
| Pipe clock insertion and skew | 420 ps, 80 ps | 199 to 228 ps, 26.4 ps, in both rate modes | R1 |
| Pipe bus output branch | at most 240 ps at SS | 205 to 224 ps | R1 |
| Partition route | no violation | 0 violations, 0 antenna faults | R2 |
| Partition DRC and LVS | clean | fail: the GDS places cells apart from the database (open) | R1 |
| Top placed at SS | WNS at least -50 / -67 ps | -29.2 ps full rate, -4.1 ps reduced, -29.2 ps scan shift | T4 |
| Top global route | no overflow | 794 (open) | T4 |
| Cells | about 227,000 placed | 279,394 synthesized (8 x 25,883 + 72,330, open) | R1, T1 |
| Partition utilization | 58% | 57.9% at floorplan, 72% after hold repair | P2, R1 |
| Channels between partitions | at most 12 um | 10 um | T4 |
| Outline | about 1.3 to 1 | 310.4 x 404.2 um | T4 |
| SLVT share | at most 35% | 0% (LVT and RVT only) | P2 |
| Scan chains | at most 2,000 flops | partition 3 x 1,633 and 2 x 905, top 10 x 1,657 | P2, T1 |
| Fabric skew across levels, IR drop, power, flat timing | see doc/plan.rst | not run yet | |

Closed: the specification and review table, the Murphi models and reference model, the RTL of every unit at full
size, the testbench with its ten runs and the mutant bar, the per-mode constraints with port budgets, the flow
from synthesis to placement at both levels, the partition's clock trees, routing, GDS stream-out and views, the
CI checks, and placement of both levels within 5% of the period in every mode.

Open, each listed in signoff/pending where a check shows it:

- The top's placement leaves `bus_ready` at -29 ps into every partition against the partition's early view,
  which asks 392.6 ps of clock tree where the routed partition has 199 to 228 ps (run T4). Global route overflows
  by 794 in the inner channels beside the SRAM stack, and the pass-through register sits about a third of the
  height from the north edge instead of at mid-height.
- The top has 72,330 cells at synthesis against the 57,000 that `signoff`'s size check allows, so the block is
  about 23% above its estimate of 227,000 cells at `FIFO_DEPTH` 8, the smallest depth.
- The partition's GDS does not match its database, so DRC and LVS fail.
- The top has no clock tree, routing or GDS, and flat timing, IR drop, the gate-level switching simulation, the
  scan shift simulation, the four-state run and coverage have not run.
- The Gray-pointer assertions of `mmf_cdc_fifo` can fire in the first pipe cycle of a simulation that starts from
  random register values, because the kit's reset-flop models clear only on a clock edge when the reset pin
  starts low. `signoff` starts its RTL bench runs from zeros, where they pass.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, ending with a line `N passed, N failed` |
| `make flow-pipe` | Partition from synthesis to placement, with its early views |
| `make flow-top` | Top from synthesis to placement |
| `make route-pipe` | Partition clock trees, routing, GDS and views after its placement |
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
