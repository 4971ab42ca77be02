T25 and T26: trunk rule on M6 and M7, and a balance that also takes pads off
=============================================================================

T25 and T26 rebuild the top from placement on T24's floorplan and partition R12. Placement ran again because
the pipe bus window of the full-rate constraints had changed since T24. Both runs change the fabric tree in two
ways that T24's results called for.

Trunk rule
----------

T24's detailed route kept rectangle-only violations on M4 and M5 from its first round to its last
(runs/T24_top_mid_height.rst). T25 keeps the trunk's double spacing on M4 to M7 and its double width on M6 and
M7 only. The first round of the detailed route shows the difference::

    T24  Rect Only   M4 103   M5 99   M6 18
    T26  Rect Only   M4 0     M5 0    M6 3

Without the double width on M5, where the trunk climbs the spine, the tree came out later on global routes
than T24's. T25 balanced on global routes towards 575 ps, could only add pads, found the partitions at 597.7 to
638.6 ps and added none, and its detailed route was stopped after 15 minutes::

    clock_balance: global_routing round 0, 700 groups, arrivals 539.2 to 639.8 ps, target 575.0 ps
    clock_balance: global_routing round 0 added 0 pad buffers

Balance on global routes
------------------------

On T25's global routes the register file's leaves carried the pads of the estimate rounds and clocked
``u_regs/grant_stop`` at 640 ps, against 559 ps at the allocator, which put the worst setup path at
−124.3 ps. A fresh global route of T24's balanced tree had shown the same: 1,048 registers after 620 ps and the
register file's leaf with seven pads. T26 balances on global routes towards 575 ps, a little above the
partitions' arrival before any pad, and takes pads of the estimate rounds off every group that arrives more than
14 ps late::

    clock_balance: global_routing round 0, 700 groups, arrivals 539.2 to 639.8 ps, target 575.0 ps
    clock_balance: global_routing round 0 added 0 pad buffers and took 852 off
    clock_balance: global_routing round 1, 700 groups, arrivals 506.4 to 601.1 ps, target 575.0 ps
    clock_balance: global_routing round 1 added 220 pad buffers and took 2 off
    clock_balance: global_routing round 2, 700 groups, arrivals 522.7 to 601.1 ps, target 575.0 ps
    clock_balance: global_routing round 2 u_pipe0 registers at 580.0 ps
    clock_balance: global_routing round 2 u_pipe7 registers at 589.9 ps

The earliest groups are the SRAMs, 50 ps ahead by design. The worst setup path stayed where it was, at
−123.0 ps: the register file's leaf now clocks ``grant_stop`` at 611.6 ps on the late side and the allocator's
leaf clocks ``pg_valid`` at 525.4 ps on the early side. About 40 ps of that 86 ps is the 5% derate on the
400 ps of tree below the trunk that the two leaves do not share, and the rest is the pads that the balance gave
the register file's group. The data path itself has nine gates and four placement buffers over about 200 µm
from the south band to the middle row, 934 ps at SS.

Detailed route
--------------

The route stage's global route had 1 overflow (T24: 5). The detailed route started from 65,639 violations and
reached 11 in round 32, all rectangle-only violations gone::

    [INFO DRT-0199]   Number of violations = 65639.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 11.
    Viol/Layer          M4     M6
    Metal Spacing        2      0
    Short                0      9

Rounds 33 to 50 left the 11 where they were, at about 90 s a round and 8 minutes for each eighth round. Round
51 took about 50 minutes on a single thread and ended with 8 violations. The run was stopped in round 52,
4 h 10 min after its start, without a routed database. Where the nine M6 shorts lie has not
been read, because the router writes its violation report only at its end. The route stage now ends the
detailed route after 40 rounds (mk/route.mk) and leaves what is left to the ECO stage, whose own detailed
route is bounded at 30 rounds and falls back to a full route only for 100 violations more than the route
stage left (flow/eco_top.tcl). Neither bound has run yet.

============================================ ================== ==================
Figure                                       T24                T26
============================================ ================== ==================
Global-route overflow                        5                  1
Fabric arrivals on global routes, groups     510.7 to 596.8 ps  522.7 to 601.1 ps
Partitions' registers on global routes       585.8 to 590.6 ps  572.9 to 589.9 ps
Setup on global routes, after balance (SS)   −101.7 ps          −123.0 ps
Hold on global routes, after balance (FF)    −5.9 ps            −26.3 ps
Rectangle-only violations, first round       220                3
Detailed route, least violations             42 (round 20 on)   8 (round 51)
============================================ ================== ==================

No ECO, final database, GDS or ``signoff`` run of T26 exists. The setup miss between the register file and the
allocator is the next fix. The registers of ``u_regs`` that feed the allocator (``grant_stop`` and
``sess_commit``) sit in the register file's fence in the south band, about 200 µm from the allocator's logic.
Placing them nearer the allocator would take about 200 ps of wire and placement buffers off paths that have
nine gates of their own.

T27 and T28: register file outputs out of its fence (failed)
------------------------------------------------------------

T27 tried that placement in a scratch folder. The floorplan script left the register file's registers that
drive other units, with the inverter or buffer behind each, out of the register file's fence (682 cells). The
first timing-driven round of global placement then stopped in the resizer's rebuffering::

    macros_top: 682 register file cells that drive other units left out of its fence
    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [CRITICAL RSZ-2008] buffering pin wire7068/Y: wire step options empty

T28 left only the ``grant_stop`` and ``sess_commit`` registers and their inverters out (30 cells) and stopped
at the same point::

    macros_top: 30 register file cells that drive other units left out of its fence
    [CRITICAL RSZ-2008] buffering pin wire7083/Y: wire step options empty

T26's placement, the same flow with the whole register file fenced, passed that round. The nets behind
``wire7068`` and ``wire7083`` were not read, and the change was not kept. On T26's placement, with ideal
clocks, the worst path already starts at ``u_regs/grant_stop`` (−126.5 ps, 1,067 ps of data path) and
``u_regs/sess_commit`` follows at −120.1 ps, so the miss is not the tree's alone.
