# Norrislake-MMF

Norrislake-MMF is the generated-packet merge and mirror fabric of a 25.6 Tb/s switch ASIC, in ASAP7. It merges
packets from a packet generator, the egress mirror replicator and two CPU ports into one 256-bit stream for each
of the eight packet pipelines, truncates mirror copies to their session's length and puts the session's header
in front. The top `mmf_top` holds the source adapters with eight 256x128 SRAMs, the allocator and crossbar, the
64x256 session memory and the AHB-Lite register file. The partition `mmf_pipe` crosses each pipe's two lines to
its pipe clock and restores packet order; it is hardened once and placed eight times.

![Placed top level](doc/images/mmf_top_place.png)

## Status

STATUS_TABLE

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
