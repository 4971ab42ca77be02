# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Placed top level](doc/images/mmf_top_place.png)

## Status

The figures below come from the runs named in runs/runs.csv, on the commits given there. The design is not
signed off: no level has a clock tree, routing or a GDS yet, and `signoff` has run only its lock, design, bench,
mutants and early checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, `pipe_word_pct` | at least 95 | 99 | B1, signoff bench on mmf_top |
| Latency, first beat to first word | 12 fabric + 8 pipe cycles (19,992 ps) | at most 16,470 ps, 10 fabric + 6 pipe cycles by design | B1, doc/plan.rst |
| Testbench | ten runs pass, under 40 s | 30 of 30 items, about 35 s | B1 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | M2 |
| Partition placed at SS, full rate | WNS at least -50 ps | -3.3 ps (TNS -11.8 ps) | P2 |
| Partition placed at SS, reduced rate | WNS at least -67 ps | +11.9 ps | P2 |
| Partition placed, scan shift | met | +826 ps | P2 |
| Top placed at SS, full and reduced rate | WNS at least -50 / -67 ps | -189.6 ps, TNS -325 ns (open) | T1 |
| Cells | about 227,000 placed | 280,754 synthesized (8 x 25,883 + 72,330, open) | P1, T1 |
| Partition utilization | 58% | 57.9% at floorplan, 60.9% placed | P2, check_floorplan |
| Channels between partitions | at most 12 um | 10 um | T1, check_floorplan |
| Outline | about 1.3 to 1 | 310.4 x 404.2 um | T1 |
| SLVT share | at most 35% | 0% (LVT and RVT only) | P2 |
| Scan chains | at most 2,000 flops | partition 3 x 1,633 and 2 x 905, top 10 x 1,657 | P2, T1 |
| Clock skew, insertion, hold, IR drop, DRC, LVS | see doc/plan.rst | not run yet | |

Closed: the specification and review table, the Murphi models and reference model, the RTL of every unit at full
size, the testbench with its ten runs and the mutant bar, the per-mode constraints with port budgets, the flow
from synthesis to placement at both levels, the CI checks, and partition placement within 5% of the period in
every mode.

Open, each listed in signoff/pending where a check shows it:

- The top misses its placed timing by up to 190 ps on the source-port paths into the adapters (run T1). The
  adapters' ports now reach flops through at most two logic cells, and the top has not been placed again since.
- The top has 72,330 cells at synthesis against the 57,000 that `signoff`'s size check allows, so the block is
  about 24% above its estimate of 227,000 cells at `FIFO_DEPTH` 8, the smallest depth.
- Clock trees, routing, GDS, views, flat timing, IR drop and the deck checks have not run at either level.
- The Gray-pointer assertions of `mmf_cdc_fifo` can fire in the first pipe cycle of a simulation that starts from
  random register values, because the kit's reset-flop models clear only on a clock edge when the reset pin
  starts low. `signoff` starts its RTL bench runs from zeros, where they pass.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, ending with a line `N passed, N failed` |
| `make flow-pipe` | Partition from synthesis to placement, with its early views |
| `make flow-top` | Top from synthesis to placement |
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
