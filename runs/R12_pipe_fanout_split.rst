R12: partition with its high-fanout nets split before the route
===============================================================

R11's ECO split the 91-load FIFO write-data net after the route, and the split net did not route clean
(runs/R11_pipe_outline.rst). R12 (commit b90f7fd) splits every net of more than 32 loads in the tree stage,
ahead of the slew repair, and keeps 10 ps of hold margin there. It ran from the tree stage on R11's placement::

    [INFO RSZ-0038] Inserted 429 buffers in 258 nets.
    [INFO RSZ-0032] Inserted 1094 hold buffers.
    [INFO RSZ-0032] Inserted 393 hold buffers.
    eco_pipe: 0 slew and 0 capacitance violations on the extracted wires
    eco: no cell changed, so the routes stand

Splitting the nets also took a third of the functional hold buffers away, because the buffered loads arrive
later. The route came out clean and the ECO changed nothing. The hold counts in the table are those of the
RSZ-0032 lines. The final database holds 1,827 hold cells from the tree stage, 393 from the scan stage and 23
from the route stage, 2,243 in all (runs/R12_hold_classes.rst reads them by class).

=========================================== ====================== ======================
Figure                                      R11                    R12
=========================================== ====================== ======================
Buffers from the fanout split               none                   429 in 258 nets
Functional hold buffers after the tree      1,576                  1,094
Scan-shift hold buffers                     414                    393
Detailed-route violations, final            65                     0
Utilization of the final cells              57.0%                  57.6% (4,732 µm²)
Setup, every mode, SS (flow report)         +21.6 ps               +10.7 ps (full rate)
Hold, every mode, FF (flow report)          +2.5 ps                +6.5 ps
``signoff`` slack                           hold −0.25 ps          pass
``signoff`` drc                             not run                pass
=========================================== ====================== ======================

The partition's fabric insertion is 217.3 to 245.3 ps at SS and its pipe tree 200.8 to 231.1 ps (skew 30.3 ps),
within 420 ps and 80 ps. The first ``signoff`` run on R12 passed every layout and timing check. Its bench and
gate-level runs failed on checks that were being added to the testbench at the time and were not yet
committed, and its record check failed because runs/signoff.csv still held R10's outline. The sign-off of
record is the ``--record`` run from a clean checkout of commit f3ebe10, given in runs/signoff.csv.
