T32e and T33: the top's ECO routed afresh, and the top on the retimed allocator
================================================================================

T32e
----

T32e is the ECO stage on T32's routed database (RTL b524ddb, R14's views) with the functional ``scan_in``
constraint of commit d169e68. Its repairs on the extracted wires::

    [INFO RSZ-0038] Inserted 1002 buffers in 806 nets.            (slew and long wires)
    final | ... |  -43.267 | ... |  5 | u_allocator/dispatch_session\[0\]$_DFF_P_/D   (setup repair)
    [INFO RSZ-0032] Inserted 485 hold buffers.

The incremental route of the 3,374 nets that the repairs touched restarted four times on DRT-1231 (a scan
enable pin without an access point) and then stood at 42,816 violations, mostly shorts on M2 to M7, from its
fourth round to its eleventh. It was stopped, and every signal net of the repaired database was routed again
(global route, then detailed route: 12 rounds to 0 violations, 4,983 s on 8 threads), which the stage did as
its fallback after 30 rounds. Commit 80d9292 makes that full route the stage's only route.

The final database read −123.9 ps at SS in the flow report (TNS −22,317 ps). ``signoff run`` from a checkout
of commit cd88949, with ``top_build`` on T32e's folder and R14's partition:

=============== ========================================================================================
Check           Result on T32e
=============== ========================================================================================
passed          size, structure, design, equiv, bench (30 of 30), coverage, gatesim, crossings,
                placement, power, mutants, parasitics, corners, grid, constrained, goals, IR drop
slack           setup −123.9 ps at SS (788 of 37,479 endpoints, from ``u_reset_sync.u_second`` to the
                adapters' ``idle_count``), ``ahb_hreadyout`` −29.8 ps; hold figure −10.4 ps (−1.6 ps at TT)
electrical      12 pins over the slew limit at SS and 42 at FF, worst 339.4 ps in the crossbar
drc             4 markers of rule M6.W.3 (even multiple of the minimum width) on the clock trunk
lvs, clocks     pass; both fail only because their pending rows now list nothing that fails
rtl, levels     fail because the checkout's allocator is the retimed one of commit e01d397, which T32e's
                netlist predates, and the partition's recorded run (R14) is older than that RTL
=============== ========================================================================================

The clock table on T32e's extracted wires with R14 (``make clock-table``): fabric 478.2 to 598.4 ps at SS,
skew 120.3 ps against 100 ps. The top's own registers span 519.9 to 593.2 ps and the partitions' 543.0 to
598.4 ps, so the skew comes from the SRAMs, which the tree clocks 50 ps ahead for their hold (478.2 to
518.0 ps). Insertion meets the 600 ps.

T33
---

T33 is the whole top flow from synthesis at commit cd88949: the allocator of commit e01d397, whose offer
registers hold each pipe's stop and mirror block, the ``scan_in`` bound of commit c3eb96d, R18's views, and
the ECO that routes afresh.

=========================================== ================================ ================================
Figure                                      T32                              T33
=========================================== ================================ ================================
Placement, ideal clocks                     −123.3 ps (``bus_ready``)        −117.5 ps (``u_pipe4/bus_ready``)
Global routes, after the clock balance      −161.1 ps                        −77.7 ps before it; −74.4 ps
                                                                             worst end after it
Balanced group arrivals, global routes      511.8 to 621.4 ps                516.4 to 599.9 ps
Allocator's second stage, global routes     −129.7 ps                        −16.2 ps (``pg_blocked[0]``)
Detailed route, route stage                 1 violation after 40 rounds      0 violations
ECO setup repair (estimated new nets)       −43.3 ps                         −34.5 ps (``packet_event``)
Final, after the ECO's full route (SS)      −123.9 ps (T32e)                 −146.7 ps, TNS −43,313 ps
Final hold (FF), scan shift hold            not reported                     −6.1 ps, −6.9 ps
Fabric tree registers, final (SS)           not reported                     335.6 to 584.3 ps
=========================================== ================================ ================================

The worst ends after T33's global route were the reset synchronizer's fan-out into adapter 3 (``idle_count``,
``underrun_event``, −74.4 ps), ``tm_out_valid`` and ``srcN_tready`` through the reset gating (−34.3 ps), and the
adapters' data clock gates (−29.0 ps). The allocator's second stage is no longer among them.

The ECO's full route took the clock nets off with every other net and routed them again. The final report's
register summary read 335.6 to 584.3 ps for the fabric clock, which was taken for a spread caused by that
reroute, and commit 76d2325 keeps the clock nets' wires in the ECO's route. Run T33b (record T34) showed the
reading to be wrong: the summary counted the partitions' ``fab_clk`` pins, which take the clock earlier by the
partition's own insertion, and the top's registers on T33b's final wires span 528.3 to about 600 ps. The final
slack is lost on the reset synchronizer's paths to the adapters. ``signoff``, the clock table and flat timing
were not run on T33.
