T29: the allocator's stop and commit flags from copies beside it
================================================================

T26's worst setup paths started at two registers of the register file, ``u_regs/grant_stop`` and
``u_regs/sess_commit``, which sit in its fence in the south band, about 200 µm from the allocator at mid-height.
They missed by 126.5 ps at placement with ideal clocks and by 123.0 ps on global routes
(runs/T26_top_tree_unpad.rst). T27 and T28 had tried to place the two registers outside the fence and stopped
in global placement (RSZ-2008).

T29 changes the RTL instead (commit b563f72). The register file brings out the next-state values of both
flags (``grant_stop_next``, ``sess_commit_next``), and the top loads them into copies that drive the allocator
(``allocator_stop``, ``allocator_mirror_block``). A copy and the register file's flop share their clock, reset
and D input, so they hold the same value in every cycle, and the control unit bench now checks that at every
falling edge. Only the next-state wire crosses the spine, with a whole cycle for a few gates. The top bench
passed 30 of 30 and the control unit bench 60 of 60 on the change.

T29 ran in a scratch folder from synthesis to the route stage's global route and clock balance, on R12's
partition views. It ran on three threads instead of the flow's eight, beside T26's detailed route, so its
figures are for judging the change, not for sign-off.

Placement
---------

In the first placement the copies sat outside every fence, at the allocator fence's south-west corner::

    LOC allocator_mirror_block$_SDFF_PN0_ 139.428 96.12
    LOC allocator_stop\[0\]$_SDFF_PN0_ 139.32 109.08
    ALLOC x 140.076 .. 183.006 median 161.406; y 149.04 .. 313.2 median 217.62

so the allocator's paths from them still missed by 60.9 ps with ideal clocks. The floorplan script now puts
them in the allocator's fence (commit 89dd9c3). In the second placement no allocator path missed with ideal
clocks. The only failing endpoints were the eight ``pipeN_bus_ready`` inputs, which fail only with ideal
clocks and pass on global routes in every run::

    worst slack max -125.47
    tns max -1003.56

Global route
------------

The global route had no overflow (T26: 1), and before the clock balance setup was 37 ps better::

    route_top: global route 259 s
    worst slack max -86.94
    tns max -4918.84
    worst slack min -3.81

The balance took 568 pads off and added 77, and left the groups at 512.6 to 613.2 ps and the partitions'
registers at 577.8 to 585.7 ps. After it, the route stage's report has setup at −140.4 ps on
``g_source[3].u_adapter/rpp`` and hold at −27.7 ps at FF on adapter scan links. The setup paths start at the
top's single reset synchronizer, ``u_reset_sync.u_second``, at the clock root::

    612.8  612.8   clock network delay (propagated)
     91.8  704.6 ^ u_reset_sync.u_second/QN (DFFASRHQNx1_ASAP7_75t_R)
     ...
    130.5 1268.1 ^ g_source[3].u_adapter/place14606/Y (BUFx5_ASAP7_75t_R)       fanout 45, slew 167.6
    188.0 1456.1 ^ g_source[3].u_adapter/place14605/Y (BUFx5_ASAP7_75t_R)       fanout 61, slew 163.5
    177.0 1633.1 ^ g_source[3].u_adapter/_15829_/Y (AND5x1_ASAP7_75t_R)
           528.3 1528.3   clock network delay (propagated)              (capture)
          -140.4   slack (VIOLATED)

The synchronizer's leaf is among the latest groups and the adapter's among the earliest, and its release
crosses the die to about 9,800 registers of each adapter through a thin buffer tree.

A fresh global route of the balanced database, timed at SS alone, reads a different worst path (−100.5 ps,
TNS −6,284 ps), because it routes the clock nets again. Its classes, worst first::

    -100.5   2  allocator_stop[] -> u_allocator/dispatch_session[]
     -86.1  19  u_reset_sync.u_second/QN -> g_source[].u_adapter/rpp[][]
     -76.0   1  g_source[].u_adapter/rptr[][] -> g_source[].u_adapter/u_stage_gate.u_icg
     -65.1  46  u_reset_sync.u_second/QN -> g_source[].u_adapter/wpp[][]
     -61.9   2  u_allocator/grant_pipe[] -> g_source[].u_adapter/g_buffer[].u_side_gate.u_icg
     -51.3  21  g_source[].u_adapter/f_active -> g_source[].u_adapter/rpp[][]
     -50.8  13  u_reset_sync.u_second/QN -> g_source[].u_adapter/idle_count[]

The copies' leaf there is the west half's register tap of the middle band with four pads and clocks them at
629.5 ps, against 544.2 ps at ``dispatch_session`` on the east half's tap, 43 ps against the path after the
reconvergence credit. The data path itself has an ``INVx1`` with a fanout of five (176 ps slew) and an
``AO21x1`` with a fanout of eleven behind the copy, which placement left small because it had slack there with
ideal clocks.

============================================ ================ ================
Figure                                       T26              T29
============================================ ================ ================
Placement, ideal clocks, WNS / TNS           −126.5 / −10,719 −125.5 / −1,004
Placement, worst path that is not bus_ready  −126.5           passes
Global-route overflow                        1                0
Setup on global routes, before balance       −124.3 / −11,063 −86.9 / −4,919
Setup on global routes, after balance        −123.0           −140.4
Hold at FF on global routes, after balance   −26.3            −27.7
============================================ ================ ================

The register-file paths are gone. What is left is the reset's distribution, the leaf skew inside the middle band
and undersized gates that only the routed database's repair sees. T30 gives each adapter a reset synchronizer
of its own in its fence. Neither T29 run was detail-routed.
