T23: the top rebuilt from a clean build, its ECO, and sign-off without it (T23a)
================================================================================

T23 is ``make route-top`` at commit 76553e3 on a new machine, from an empty build folder: the partition (R10)
and then the top, with T22's spread fences. The partition repeated R9 exactly. The top repeated T22 up to the
tree (4,211 hold buffers, −56.7 and −1.6 ps, 69% utilization) and then differed a little in global routing.

================================================ ================ ================
Figure                                           T22              T23
================================================ ================ ================
Global-route overflows                           1                0
Setup and hold on the global routes              −60.5, −14.0 ps  −85.7, −4.5 ps
Detailed route, initial violations               67,707           70,362
Detailed route, end                              0 violations     0 in 21 rounds, 46 min at 12 threads
Antenna violations after routing                 --               0 nets, 0 pins
Setup and hold, extracted, before the ECO        --               −170.7, −15.7 ps (TNS −49,099 ps)
================================================ ================ ================

The ECO (flow/eco_top.tcl) repaired 459 slew violations with 779 buffers, brought setup to −17.9 ps on its
estimate and added 70 hold buffers, all in under two minutes. Its incremental route of the 2,374 touched nets
rerouted the whole die (61,665 violations after its first pass) and then stopped::

    [ERROR DRT-0206] checkConnectivity error.
    Error: eco_top.tcl, 62 eco: detailed route failed (DRT-0206) on attempt 3

The connectivity error names an input buffer of ``src3_tdata[104]``. Its cause was not read. T23 has no
routed ECO database.

T23a: the final database without the ECO
----------------------------------------

T23a copies T23's clean route into a scratch build folder as its ECO database, then runs the flow's final
stage, GDS and reports (as T19 did). Its worst setup path runs from the allocator's grant register to source
3's adapter read state, launched 543.4 ps into the tree and captured 455.2 ps in, so 88 ps of the miss is
fabric tree skew between the allocator and the adapter. The tree's own registers span 269.6 to 539.5 ps at SS.

``signoff run signoff/mmf_top.toml --only`` every check but bench, coverage, mutants and drc,
``-D top_build=build/t23a -j 4`` (version 1.6d, 2 h 16 min):

============ ======== ===========================================================================================
Check        Result   Figures
============ ======== ===========================================================================================
lock, design PASS
structure    PASS     7 of 7
equiv, rtl   PASS
crossings    PASS
gatesim      PASS     on the final netlist
placement    PASS
macros, grid PASS
power        PASS
parasitics   PASS     3 of 3
corners      PASS
lvs          FAIL     7 of 8: the only miss is the pending row, which no longer covers a failure (taken out)
routing      PASS     6 of 6, first time on a top
sdc          PASS     46 of 46, first time on a top
constrained  PASS     26 of 26, first time on a top
exceptions   PASS     3 of 3, first time on a top
levels       PASS     1 of 1 (the partition's run of R10), first time on a top
clocks       FAIL     12 of 15, first time on a top: clock slew 62.5 ps at TT against 60 ps on 11 pass-through
                      register clock pins, in every mode
slack        OPEN     setup −170.7 ps at SS (1,432 of 37,453 endpoints), ``tm_out_data[139]`` −19.3 ps, hold
                      −15.7 ps at FF (6 endpoints), −1.4 ps at TT (1)
electrical   OPEN     10 of 19: 1,035 pins over 320 ps at SS, worst 556 ps on crossbar nets
ir           OPEN     2.402% on VSS and 2.212% on VDD against 2%, worst over ``u_pipe0`` at (45.7, 348.8) µm
size         OPEN     68,216 cells against 57,000
goals        FAIL     the run left out the bench, which measures ``bench_pipe_word_pct`` (passes on the RTL)
record       FAIL     runs/signoff.csv has no row of the top yet
============ ======== ===========================================================================================

The IR drop is the same as on T19, whose route had VDD to VSS shorts, so it is the grid or the bump plan in
the north-west, not the route. drc was not run on T23a, and bench, coverage and mutants (which passed on T19
on the same RTL) were left out to save time.
