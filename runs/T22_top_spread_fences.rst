T22: the crossbar and the lower adapters spread over their fences
=================================================================

The detailed route of the current RTL did not converge on T16, T19 or T20d. T20 showed the cause in the
placement: the global placer packs a fenced unit at its target density of 60% where the unit's cells pull, and
leaves the rest of the fence sparse, so a larger fence gives the router no more room. T22 (commit c05d893)
places each crowded fence a second time at a density of its own and spreads the `tm_in` pins over two layers.

Fix
---

flow/place_spread.tcl runs after global placement. For each fence that ``TOP_SPREAD`` names (mk/flow.mk) it
holds every other cell FIRM and places the fence's cells again at the given density:

============================ ========= ==========================================================
Fence                        Density   Reason
============================ ========= ==========================================================
``u_crossbar``               0.42      crossbar box overflowed on M2 to M5 in T16 and T20d
``g_source_2_u_adapter``     0.50      neck between SRAM row 2's pair, y 180 to 240 µm
``g_source_3_u_adapter``     0.50      the same, SRAM row 2's other pair
============================ ========= ==========================================================

The other fences are taken down for that placement and built again after it, because the global placer
diverges on a fence that holds no movable cell::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being zero.

Padding on the crossbar's instances was tried first and has no effect on the global placer. The `tm_in` pins
(flow/pins_top.py) alternate between M5 (289 pins) and M7 (288) over x 137.4 to 172.8 µm, where on T19 the 577
pins on M5 took 577 of the 742 tracks and the router left end-of-line and cut-spacing errors beside them.

Results
-------

The figures come from build/mmf_top of T22 on this machine, read from the flow's logs as the run went. The
congestion check is flow/groute_check.tcl (every layer at 75%, two rounds). Probe T22b placed the crossbar
spread alone in a scratch folder.

================================================ ================ ================ ================
Figure                                           T20d             T22b (probe)     T22
================================================ ================ ================ ================
Fences spread                                    none             crossbar         crossbar, two
                                                                                   lower adapters
Congestion check overflows                       4,735            1,060            135
  in the crossbar's box                          3,832            0                0
Setup after placement repair                     −116.0 ps        −116.0 ps        −116.0 ps
Hold buffers after the tree                      3,510            --               4,211
Setup and hold after the tree's repairs          −31.8, +3.3 ps   --               −56.7, −1.6 ps
Utilization after the tree                       68%              --               69%
Global-route overflows                           26               --               1
Setup and hold on the global routes              −374.2, −76.1 ps --               −60.5, −14.0 ps
Detailed route, initial violations               114,584          --               67,707
Detailed route, end                              stopped, round 1 --               0 violations
================================================ ================ ================ ================

T22b's remaining overflows all lay in the necks of the lower adapters between their SRAMs, at y 180 to 240 µm,
which T22 then spread as well. The worst setup path on T22's global routes ends on an adapter's clock gate
enable, and the worst hold path on source 3's port data register (``data_q``). The path from ``scan_in`` to
``u_pipe0`` misses by 18.3 ps. The initial detailed route took 19.4 minutes, and most of its violations were
M2 end-of-line keep-out errors (18,450). The optimisation rounds brought them down fast, and the log then read::

    [INFO DRT-0199]   Number of violations = 0.

T22 is the first converged detailed route of the current RTL. The machine was replaced while make went on to
the timing ECO (flow/eco_top.tcl), and the databases were lost with it. The number of rounds and the routed
timing were not read. Run T23 repeats T22 from a clean build.
