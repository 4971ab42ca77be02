R7: scan chains ordered again after the tree
============================================

Run R7 (commits ef52ca1 to 36d52e3) took R6's placement through the tree again with two changes: the scan
chains are ordered again against the built tree (flow/scan_reorder.tcl), and clock leaves take at most 40 sinks.

Most of the partition's hold buffers were on scan inputs. Stitched by location before the tree, two linked
flops often part near the clock root, and the clock derate then costs about 16 ps of hold. The new order is
built from ``scan_out`` backwards; each link costs its length plus 1 µm for every picosecond of estimated hold
shortfall, and the chain keeps its flop set, ports, tree and synchronizer rule, which the script checks before
and after. Its check was seen to fail on a forked link, a synchronizer stage moved to a chain end, flops of the
two trees swapped between chains, and two chains joined (scratch session, not committed).

============================================ ============== ==============
Figure                                       R6             R7
============================================ ============== ==============
Hold buffers after the tree (functional)     5,621          1,573
Hold buffers for scan shift                  567            363
Utilization after the tree                   71%            67%
Setup, every mode, SS (flow report)          +15.1 ps       +21.9 ps
Hold, every mode, FF (flow report)           +4.7 ps        +6.4 ps
Detailed-route violations after the ECO      0              135
============================================ ============== ==============

The ECO's detailed route stopped with ``DRT-1231`` on two scan enable pins of untouched flops next to its new
cells. The ECO stage now takes the wires off every net in that case and routes again from the global route's
guides (commit 36d52e3). That took 44 minutes and left 135 violations (58 shorts, 57 end-of-line keep-outs,
10 spacing, 10 cut rules), all near x = 11.5 to 12 µm, a column that the first route had closed. The ECO
route is therefore not clean, and the fallback needs a better answer than a full route from the guides.

``signoff`` ran its routing, electrical, slack, crossings and clocks checks on R7 (the other checks were not
run):

- routing and electrical pass.
- slack: 53 of 54. One scan-shift hold path misses by 0.6 ps at FF, ``scan_in[3]`` to
  ``u_out/bus_data[32]/SI``, the first link of a chain, which the new order leaves long.
- crossings: the new order changed the flops that end the pipe-tree chains, to
  ``u_counters.copy_request_view`` and ``u_counters.sent_snapshot``. The first has no entry, and the second
  belongs to the qualified snapshot crossing, which does not allow a path to ``scan_out``. The reorder should
  keep the stitcher's chain ends.
- clocks: pass (21 of 21), with leaves of at most 40 sinks.

The drc check was not run, and the 135 detailed-route markers would likely fail it.
