T32: top on the mended RTL, placed round two resizer faults
===========================================================

T32 builds the top from synthesis on the RTL of commit b524ddb, with R14's routed partition views and the
scan-shift constraints of commit 31c36ca. The RTL mends that reach the top are the port gating at a fabric
reset (``srcN_tready``, ``ahb_hreadyout`` and ``tm_out_valid`` ANDed with the reset synchronizer's flop) and the
adapters' ``SRC_PACKETS`` event at the handshake of a first beat. The partition's mends reach it through the
views.

The first run stopped in the timing-driven global placement, in its first timing-driven round, as T30 had::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [DEBUG RSZ-rebuffer] [iter 72300] buffering pin g_source\[1\].u_adapter/_14701_/Y max_fanout=1e+30 ...
    [DEBUG RSZ-rebuffer] [iter 72303] buffering pin wire7125/Y max_fanout=1e+30 max_slew=256.000
    [CRITICAL RSZ-2008] buffering pin wire7125/Y: wire step options empty

``_14701_`` is the inverter of an adapter's ``tvalid`` input, as on T30, and ``wire7125`` a long-wire buffer of
the same round. With the resizer's full buffer list (``set_opt_config -disable_buffer_pruning true``) the
round passes and the placement finishes, as T30b had found. The placement repair then stopped at the start of
its setup repair, with and without the full buffer list::

    Signal 11 received
     2# rsz::RepairSetup::setupMoveSequence(...)

With ``-skip_vt_swap -skip_crit_vt_swap`` it runs. The top's placement now keeps the full buffer list through
flow/place_global_top.tcl, and every setup repair of the top skips the threshold-voltage swap moves
(flow/place_repair_top.tcl, flow/cts_legalise_top.tcl, flow/eco_top.tcl). The shared placement scripts are
unchanged, so the partition's layout is not affected. Both are faults of the resizer, and neither setting
changes what the RTL asks of the layout.

========================================== ======================= =======================
Figure (ideal clocks, placement)           T31                     T32
========================================== ======================= =======================
Worst setup slack                          −125.5 ps               −123.3 ps
Setup TNS                                  −1,003.6 ps             −1,218.6 ps (22 endpoints)
Failing endpoints                          the eight bus_ready     the partitions' bus_ready inputs
                                           inputs
Buffers from the placement repair          not in T31's record     2,151 in 1,383 nets
========================================== ======================= =======================

The tree stage and the global route ran with the flow's settings. The tree stage's timing (flow report, placement
parasitics) and the route stage's figures after its clock balance on global routes:

========================================== ======================= =======================
Figure                                     T31                     T32
========================================== ======================= =======================
Tree stage, setup at SS (full rate)        −136.4 ps before the    −157.2 ps, TNS −1,066.5 ps
                                           balance
Tree stage, hold at FF                     −27.3 ps                +5.4 ps
Tree stage, scan shift (SS, FF)            not judged              setup +39.2 ps, hold +5.5 ps
Global route overflow                      1                       0
Balance groups after the last round        511.8 to 671.4 ps       511.8 to 621.4 ps
Global routes, setup                       −131.6 ps               −161.1 ps, TNS −7,343.8 ps
Global routes, hold                        −55.4 ps                −5.7 ps, TNS −42.5 ps
========================================== ======================= =======================

In scan shift the top now times 16,633 registers on ``scan_clk``, the gated ones included. Its worst setup path
in the mode is a pipe bus output against its fast pipe clock, which the mode times as at full rate. The
detailed route that followed ran its 40 rounds in 4,986 s on twelve threads (T31a: 9,142 s) and ended with one
violation, an M4 short between ``VDD`` and ``net1360`` (a pass-through inverter to a repair buffer) at
(126.02, 214.66) µm, with 1,732,376 µm of wire::

    [INFO DRT-0199]   Number of violations = 1.
    droute_top: stage took 4986 s

The final stage, run on the routed database without the ECO in a scratch folder, extracted the wires and read
the flow constraints at SS::

    worst slack max -173.87
    tns max -17362.52

The flow's report on the same extracted wires gives hold −8.9 ps at FF in full rate (TNS −502.9 ps), against
−63.5 ps on T31a before its ECO.

The flow's ECO stage (extraction, slew, setup and hold repair on the extracted wires, incremental route) was
running on the routed database at this writing, so T32 has no final database from the flow, and no DRC or
``signoff`` result.

A fresh global route of the balanced database (same layer settings, three threads) gives −178.3 ps; its
failing endpoints by unit:

========================================================= ========= ===========
Start to end                                              Endpoints Worst
========================================================= ========= ===========
``scan_in`` port to ``u_pipe0`` (pipe-tree chain head)    2         −178.3 ps
``allocator_mirror_block`` to ``u_allocator``             14        −128.4 ps
adapter 3 to its own data clock gates (``ENA``)           2         −68.4 ps
adapter 2 to its own data clock gates                     6         −51.6 ps
``u_reset_sync.u_second`` to ``u_regs``                   111       −40.0 ps
``allocator_stop[7]`` to ``u_allocator``                  3         −38.2 ps
``u_reset_sync.u_second`` to adapters 0 to 3              57        −31.5 ps
``src3_tvalid`` to adapter 3's ``packet_event``           1         −28.2 ps
``scan_in`` port to ``u_pipe1``                           2         −17.2 ps
others (crossbar, ``ctl_rate_now``, AHB, allocator)       9         −9.6 ps
========================================================= ========= ===========

The worst is a bound of the constraints, not of the function. In the functional modes ``scan_in[13]`` reaches
``u_pipe0``'s chain head on its pipe tree, a crossing that ``set_max_delay 1000 -ignore_clock_latency`` bounds.
The port's input delay counts from the mean fabric register (632 ps of clock at SS, on a register behind an
adapter's data clock gate), so 368 ps remain for the port's 100 ps and about 450 ps of buffered wire from the
south edge to the partition in the north-west. The new ``packet_event`` term (``src3_tvalid`` at the handshake of
a first beat) adds a port-to-register path of its own.
