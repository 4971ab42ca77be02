R8: chain ends kept, chain heads timed, and the ECO's pin access
================================================================

Run R8 built the partition from synthesis on a new machine, with the stitcher's chain ends kept by the order
after the tree (841ec8a) and the pipe-tree chain heads timed for hold in the flow constraints (959de77). Full
rate left ``scan_in`` to a chain head on the pipe tree as a crossing without a hold check, so the flow never
repaired R7's one scan-shift miss there. The flow now gives ``scan_in*`` a second minimum input delay on the
pipe clock, 60 ps early against its mean arrival.

=============================================== ============== ==============
Figure                                          R7             R8
=============================================== ============== ==============
Hold buffers after the tree (functional)        1,573          1,559
Hold buffers for scan shift                     363            390
Utilization after the tree                      67%            67%
Detailed-route violations before the ECO        0              0 (2,136 s)
Setup, every mode, SS (flow report, final)      +21.9 ps       +21.3 ps
Hold, every mode, FF (flow report, final)       +6.4 ps        +5.4 ps
Detailed-route violations after the ECO         135            31
=============================================== ============== ==============

The ECO's detailed route stops with ``DRT-1231`` on the same untouched pin in every attempt of this run,
whatever the ECO changed::

    [ERROR DRT-1231] Pin g_line\[1\].u_fifo/g_lane\[0\].g_entry\[4\].value\[47\]$_DFF_P_/SE does not have access point

The Tcl error carries only the message number, so the ECO now catches the router's messages as they print
(``utl::teeStringBegin``), takes the wires off the nets whose pins they name and routes again (7a5f6a5). Here
that is ``net475``, a scan enable net, and the second route went through. A halo that took the wires off every
neighbour of the changed cells (3,699 nets within 2 µm, then 5,153 within 5 µm) did not help and was dropped.

Three ECOs ran on the same route. Each route ended on a number of violations that no later round changed,
all on nets that the ECO had added or rerouted:

=============================================== ============== =========================
ECO slew repair                                 Nets changed   Violations after its route
=============================================== ============== =========================
30% margin, wires split at 80 µm                34             126
no margin, wires split at 80 µm                 16             60
only where a limit is broken (679da20)          2              31
=============================================== ============== =========================

The repair times its own cells with wire load models (``EST-0027``) and splits long wires that meet every
limit. The extracted route has 66 pins over the slew limit at SS, and the last repair changed two nets. All 31
violations of the last route lie on the repair's one new net, ``g_line[1].u_fifo/net3870`` (15 end-of-line
keep-outs, 12 shorts, x = 19.7 to 51.8 µm, y = 2.0 to 19.9 µm). Why the router cannot clear a single new net
on a clean route has not been found. The hold repair found two endpoints short in the flow constraints
(``u_counters/sent_snapshot[27]/SI``, −19.6 ps) and could not repair them; their path was not read. The final
report in the ``scan_shift`` mode gives +6.3 ps at FF.

The worst slew pin that ``signoff`` reports, ``g_line[1].u_fifo/place1026/A``, lies on that same new net, a
90-sink net that the repair's ``BUFx16f`` (``wire3875``) drives. The net it split carried most of the 66 slew
violations of the extracted route. Splitting it before the route, in the tree stage's repair, would leave the
ECO nothing to route here, and has not been tried.

``signoff`` ran in full on R8 (``-j 5``):

- pass: lock, placement, size, structure, design, equiv, lvs, grid, parasitics, corners, routing, bench, rtl,
  constrained, clocks, exceptions, sdc, power.
- crossings: every entry passes with the chain ends kept. The check failed only on the pending row that R7 left,
  which is now removed.
- slack: every path passes, with the pipe-tree chain heads repaired. The check failed only on R7's pending row,
  now removed.
- electrical: slew 0.3227 ns against 0.32 ns on 8 pins at SS and TT and 19 at FF, worst on the ECO's new net.
- coverage, ir and drc pass. The drc deck ran on 36 of the 81 windows, so it does not show that the 31
  detailed-route markers of the ECO's route are clean.
- gatesim passes (20 of 20).
- mutants pass (survivor 101, as before); levels and faults are not applicable; goals pass.
- record: runs/signoff.csv still holds R6's figures, and R8's cell area (4,667.6 µm² against 5,071.9), power
  (12.99 mW against 13.272) and wire length (151,990 µm against 147,310) lie outside its tolerances. The run
  was not made with ``--record``, since it does not sign off.

Verdict: ``SIGNOFF FAIL mmf_pipe (not signed off): 24 passed; failed: crossings, slack, electrical, record``.
With the two stale pending rows removed, electrical and record remain.
