R18: partition on the scan-in bound, signed off at 57.6%
========================================================

R18 is R17's flow (runs/R17_pipe_shift_hold_eco.rst) with the functional constraints of commit c3eb96d, which
bound the paths from ``scan_in`` to the pipe clocks at two fabric periods instead of the crossing bound of one.
The flow ran again from placement, because the constraints are an input of every stage from there on, on the
RTL of commit b524ddb and the core of R14. Its shift hold repairs::

    tree stage      worst slack min -6.09    Found 16 endpoints with hold violations.   Inserted 16 hold buffers.
    ECO, pass 1     worst slack min -12.29   Found 12 endpoints with hold violations.   Inserted 17 hold buffers.
    ECO, pass 2     worst slack min 3.25     (no violation)

``signoff run --record`` from a clean checkout of commit cd88949 (the same flow and constraints) gave SIGNOFF
PASS with 27 checks passing, the lock among them, and 7 not applicable. Its figures are in runs/signoff.csv.

======================================= ============================ ============================
Figure                                  R14                          R18
======================================= ============================ ============================
``signoff`` setup, worst mode (SS)      +11.1 ps                     +14.4 ps
``signoff`` hold, worst mode (FF)       +0.18 ps                     +3.2 ps (scan shift)
Shift hold buffers                      1,043                        33 (16 tree stage, 17 ECO)
Cell area of the final database         4,810 µm²                    4,731 µm²
Utilization (block-stats)               58.6% (fail)                 57.6% (pass)
Static IR drop, VDD and VSS             0.20%, 0.18%                 0.20%, 0.18%
Power                                   13.45 mW                     13.29 mW
Mutants, all and control                30 of 30, 19 of 20           30 of 30, 19 of 20
Pipe clock insertion, skew (SS)         201.4 to 234.8, 33.5 ps      198.5 to 233.3, 34.8 ps
Fabric clock insertion (SS)             227.4 to 258.0 ps            222.2 to 253.4 ps
======================================= ============================ ============================

block-stats was run by hand (scripts/block_stats.py) on R18's final database and run T32e's final top, which
was built on R14's views with the same core and pins: 20 of 20 items pass. ``make scan-sim-pipe`` and
``make rate-switch-sim-pipe`` on R18's netlist, from the same checkout: SCAN SHIFT PASS (5 of 5 chains, 6,709
flops, longest 1,633) and RATE SWITCH PASS.
