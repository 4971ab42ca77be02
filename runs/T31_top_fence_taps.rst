T31: the top on one tap for each fenced unit
============================================

T31 places the RTL of 1f14ed3 (T29's, with the allocator's flag copies and without the adapters' own reset
synchronizers) with the flow of commit 7942014, on the routed partition of run R13 and on the flow's eight
threads. Its one change against T29 is in the tree stage: every fenced unit's sinks take the band and half of
their fence's centre, so that each unit hangs from one tap. On T29 the tree's bands and halves split the
allocator's fence four ways, and its flag copies were clocked 85 ps after their loads on another tap.

T31 ran from synthesis to the route stage's global route and clock balance, and its detailed route was stopped
in its first minute, because setup on the global routes was far from met.

Placement and tree
------------------

Placement gave the same figures as T29, which ran on three threads::

    worst slack max -125.47
    tns max -1003.56

The tree stage drove six taps instead of eight, since the allocator, the crossbar and the pass-through halves
now all fall in the east half of the band above the hub::

    cts_top: tap 0_west drives 1247 sinks from 141.7 25.0 um
    cts_top: tap 2_east drives 2846 sinks from 161.6 260.7 um
    cts_top: tap 1_east drives 686 sinks from 182.3 145.5 um
    cts_top: tap 1_west drives 686 sinks from 139.0 140.5 um

With estimated wires the tree stage's repair reached −11.2 ps of setup, and −45.3 ps (TNS −147.6 ps) after
its hold repair, with hold at +5.7 ps.

Global route
------------

The global route has 1 overflow, on M6, as T26 had (T29: 0). Before the balance setup read −136.4 ps and TNS
−8,174 ps (T29: −86.9 ps and −4,919 ps), and hold −27.3 ps. The balance did not converge. Its first round
took 415 pads off, and the next two added 151 and took 170 off, while the groups spread from 521.7 to 643.1 ps
before it to 511.8 to 671.4 ps after it. The partitions' registers ended at 563.5 to 640.4 ps, ``u_pipe6``
and ``u_pipe7`` over the 600 ps limit.

After the balance the worst setup path runs from the allocator's grants to the clock gates of adapter 3, in
the lower south-east pair, nine gates away::

    625.4 ^ u_allocator/grant_pipe[11]$_DFF_P_/CLK        (leaf with three pads, two from the placement round)
   1503.6 ^ g_source[3].u_adapter/g_buffer[1].u_side_gate.u_icg/ENA
   1466.1   clock network delay at the gate (capture)
   -131.6   slack (VIOLATED)

The adapter's read pointers (``rpp``, ``wpp``) follow at −70 to −94 ps, and the scan inputs to the partitions'
chain heads at up to −64.6 ps (``scan_in[14]`` to ``u_pipe0/scan_in[4]``, five repeaters of the route's
estimate). Hold at FF is −55.4 ps, on adapter 3's port registers and scan links.

Result
------

============================================ ================== ==================
Figure                                       T29                T31
============================================ ================== ==================
Placement, ideal clocks                      −125.5 ps          −125.5 ps
Global-route overflow                        0                  1
Setup before balance (SS)                    −86.9 ps           −136.4 ps
Arrivals after balance, groups               512.6 to 613.2 ps  511.8 to 671.4 ps
Setup after balance (route report, SS)       −140.4 ps          −131.6 ps
Hold after balance (FF)                      −27.7 ps           −55.4 ps
============================================ ================== ==================

A fresh global route of the balanced database, timed at SS and FF alone (a probe outside the flow), reads
setup −135.4 ps with TNS −18,394 ps over 400 endpoints, and hold −51.4 ps over 554. Its classes, worst first,
with the adapter index folded::

    setup   worst  count  start -> end
          -135.4     2   u_allocator/grant_pipe[] -> g_source[].u_adapter/g_buffer[].u_side_gate.u_icg/ENA
          -133.7    16   u_reset_sync.u_second/QN -> g_source[].u_adapter/idle_count[]/D
          -114.7    15   u_reset_sync.u_second/QN -> g_source[].u_adapter/rpp[][]/D
          -101.3    51   u_reset_sync.u_second/QN -> g_source[].u_adapter/wpp[][]/D
           -86.1    44   u_allocator/grant_pipe[] -> g_source[].u_adapter/rcell[][]/D
           -85.2    35   u_allocator/grant_pipe[] -> g_source[].u_adapter/rpp[][]/D
           -59.4     6   allocator_mirror_block/QN -> u_allocator/source_pointer[][]/D
    hold
           -51.2    24   src0_tuser[] -> g_source[].u_adapter/g_port[].user_q[]/D
           -47.8   256   src0_tdata[] -> g_source[].u_adapter/g_port[].data_q[]/D
           -44.0    32   src0_tkeep[] -> g_source[].u_adapter/g_port[].keep_q[]/D
           -21.4    12   ahb_haddr[] -> u_regs/addr_q[]/D

A second probe measured each group's mean register arrival the way the balance does, on a fresh global route of the
balanced database. The latest groups are clock gates whose registers sit below them, the adapters' port gates
(608.5 to 619.6 ps, with no pad or one from a global-route round) and the 64 session entry gates (598.7 to 603.2
ps, each with two pads from the placement round and one from the first global-route round). The rounds added 151
pads on the global routes, and the groups that took one ended 25 to 45 ps after the 575 ps target, so each round's
incremental route measures less than a full route gives. The detailed route follows the incremental route's guides,
so neither figure is the routed one. Adapter 3's data and side gates have no pad, and their registers arrive at
598.7 to 601.5 ps, but the gates' own clock pins are about 100 ps earlier, which is where the grants from the
allocator are captured::

    balance_read: pads by round p0 1375 p1 196 g1 148 g2 3
      598.7  g_source\[3\].u_adapter/g_buffer\[1\].u_data_gate.u_icg  from clkbuf_leaf_16_clknet_clkbuf_tap_1_east  pads
      600.0  u_session/g_entry\[46\].u_entry_gate.u_icg                from clkbuf_leaf_6_clknet_clkbuf_tap_0_west   pads g1 p0 p0
      619.3  g_source\[0\].u_adapter/g_port\[0\].u_port_gate.u_icg    from clkbuf_leaf_2_clknet_clkbuf_tap_3_west   pads g2

The grouping by fence took the copies' path to ``dispatch_session`` off the top of the list, but the allocator's
leaf now carries two pads from the placement round and one from the global-route round and clocks the grants at 625
ps, against 466 ps at adapter 3's clock gates. The reset paths from the shared synchronizer are as bad as on T29,
and the hold misses are on source 0's port registers. The enables of clock gates from other units are timed at the
gate's clock pin, about 100 ps before the registers that the balance aligns, against the gate's 92.5 ps setup at
SS. The change is kept, because a unit's own paths should share one tap, and the next run must start from the
balance: its rounds on global routes overshoot by 25 to 45 ps where they pad, and it aligns gated registers but not
the gates that capture enables from other units. No detailed route, ECO, GDS or ``signoff`` run was made of T31.
