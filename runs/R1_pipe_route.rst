R1: clock trees and routing of mmf_pipe
=======================================

The first tree on the placed partition read 358 to 433 ps of pipe-clock insertion, with the bus output
registers at 364 to 374 ps against the 240 ps branch that the outer-edge budget needs. Placement had put the
whole glitch-free mux at the inner edge, beside its fabric-side select flop, 75 µm from the pipe clock pins, and
the tree builder had buffered the clock port nets because the mux's enable inverters hang on them.

The clock tree stage now moves the mux and its glue beside the pipe clock pins and legalises them, uses faster
cells of the same function for its three clock-path cells, holds four pins that are not sinks off the clock nets
while the tree is built, and clusters 50 sinks within 100 µm. ``pipe_clk_out`` is fed from the pipe-tree leaf
nearest its pin, and in scan shift the test mux takes the fabric clock from the nearest clock-gate leaf, which
cut the scan clock's skew from 78.5 to 31.8 ps.

A repair of the routed database against extracted parasitics crashed in the resizer and then left nets open
after the reroute, so setup and hold are repaired at global route instead, before one full detailed route.

================================ ================= ==========================
Figure (SS setup, FF hold)       After clock tree  After route, extracted
================================ ================= ==========================
full_rate setup / hold           −0.5 / +3.7 ps    −1.7 ps (TNS −4.3) / +2.5 ps
reduced_rate setup / hold        +12.8 / +3.7 ps   +21.0 / +2.5 ps
scan_shift setup / hold          +638 / +4.3 ps    +650 / +2.0 ps
Pipe tree, full and reduced rate 198 to 221 ps     199 to 228 ps, skew 26.4 ps
Bus output registers             205 to 213 ps     205 to 224 ps
Fabric tree skew                 23.7 ps           28.8 ps
================================ ================= ==========================

Detailed route gave 0 violations, 145,053 µm of wire and 312,063 vias, and the antenna check found nothing.
Utilization is 72% with 5,834 hold buffers, mostly on scan-in paths between chain neighbours on different leaves.
The route stage took 1,143 s on six threads.

``signoff run signoff/mmf_pipe.toml --only timing,layout`` passed placement, grid, routing, electrical,
parasitics, corners, clocks, constrained, exceptions and sdc. Its slack check failed one item of 54:

    hold/scan_shift/FF: -2.5 ps on scan_in[3] and scan_in[4] into the two pipe-tree chain heads

These two paths are crossings in the functional modes, so only the scan-shift hold pass repairs them, which left
4.3 ps on the placement estimate, and routing took 6.8 ps. The next run raises that pass's margin to about 15 ps.
Power and IR did not run, because the partition's configuration lacked the SRAM models that its bench needs;
that is fixed in commit c8a46bd. DRC and LVS were not run.

Run R2 raised the scan-shift hold margin to 15 ps and rebuilt from the clock tree stage. The pass took
scan-shift hold at FF from −31.9 to +14.1 ps on the placement estimate and added 695 hold buffers. After route
(0 violations, 147,309 µm, 316,364 vias), extracted, one mode and corner a session:

============ ============ ===========
Mode         SS setup     FF hold
============ ============ ===========
full_rate    +0.2 ps      +4.9 ps
reduced_rate +21.1 ps     +4.9 ps
scan_shift   +637.5 ps    +6.7 ps
============ ============ ===========

``signoff run signoff/mmf_pipe.toml --only timing`` on R2 passes every timing check (slack 54 of 54, setup
slack 12.1 ps and hold slack 4.9 ps in its own extraction); power, IR and the decks were not part of that run.
