T19: the top's first pass to GDS and sign-off, with the detailed route cut short
================================================================================

T19 takes T16's global route (commit b0a1b29, routed partition views of R8) through the initial detailed
route and one optimisation round (``DROUTE_END_ITER=1``, commit b656cc2), then the final database, extraction
and GDS, with no ECO. It is the first top of the current RTL with a GDS, and its purpose is to run every check
of ``signoff`` and the project's own scripts on a routed top, however dirty. The route is not clean, so the
figures below describe a database that cannot sign off.

The detailed route repeated T16 exactly at twelve threads: 114,229 violations after the initial route and
67,372 after the first round, 81 minutes in all. The router wrote out 41,524 of them (capped at 10,000 a
type)::

    types   Short 10,000, Lef58EolKeepOut 10,000, Metal Spacing 8,138, Lef58SpacingEndOfLine 6,969,
            Lef58CutSpacingTable 5,014, Recheck 812, Cut Short 587
    layers  M3 12,205, M2 12,200, M4 6,138, M6 3,071, M5 2,177, V3 2,104, ...
    nets    VSS or VDD in 6,221

============================================== ========== =============================================
Where (T16's floorplan)                        Written    Types and nets
============================================== ========== =============================================
y 60 to 100 µm, the crossbar                   26,445     M2 and M3; VSS 1,834, VDD 1,309, then
                                                          buffered crossbar nets with about 100 each
y 180 to 240 µm, adapters and SRAM rows 2, 3   4,973      M3; SRAM read data, adapter nets
y 400 µm and above, the north edge             4,363      M6 and V5 at the ``tm_in_data`` pins
elsewhere                                      5,743
============================================== ========== =============================================

The 577 ``tm_in`` pins take 577 of the 742 M5 tracks over the two inner SRAMs (x 137.4 to 172.8 µm), and
the violations there are end-of-line and cut-spacing errors on M6 and V5 beside them (1,533 Lef58EolKeepOut,
1,476 Lef58CutSpacingTable). Spreading them, or putting every other bit on M7, is the next change to the pin
plan. T20's floorplan changes did not move the initial count (114,584 on T20d).

Timing of the final database, extracted, as the flow reports it (build/t19/6_final_timing.txt)::

    full_rate      SS setup worst slack   -508.3 ps  TNS  -345231.3 ps
    full_rate      FF hold worst slack     -45.1 ps  TNS     -379.6 ps
    scan_shift     SS setup worst slack     50.6 ps
    scan_shift     FF hold worst slack     -29.5 ps  TNS     -256.0 ps
    full_rate      SS fab_clk tree 16620 registers insertion 305.7 to 674.4 ps

Sign-off
--------

``signoff run signoff/mmf_top.toml -D top_build=build/t19 -D pipe_views=../pipe_views_r8 -j 6`` (version
1.6d, commit b656cc2). OPEN marks a failing check that a row of signoff/pending covered at the time:

============ ======== ===========================================================================================
Check        Result   Figures
============ ======== ===========================================================================================
lock         PASS     2 of 2
size         OPEN     68,216 cells against 57,000, the pending item
design       PASS     14 of 14
structure    PASS     7 of 7
equiv        PASS     6 of 6, compared with ``scan_en`` at 0
bench        PASS     30 of 30
coverage     PASS     4 of 4
gatesim      PASS     20 of 20
lvs          FAIL     6 of 7: 1,173 shorts, VDD to VSS among them, and neighbouring ``tm_in_data`` pins
grid         PASS     7 of 7
placement    PASS     4 of 4
crossings    PASS     7 of 7
rtl          PASS     6 of 6
mutants      PASS     2 of 2
drc          FAIL     3 of 19 on 263 of 1,312 windows: 16 rules broken, M4 spacing (2,354 and 1,116), M4
                      bends (1,409) and M5 spacing (942 and 44) the most, then M6, M7 and V3
macros       PASS     15 of 15
power        PASS     20 of 20
parasitics   PASS     3 of 3
electrical   OPEN     10 of 19: slew over 320 ps on 3,349 pins at SS (worst 955.7 ps on crossbar nets)
slack        OPEN     50 of 63: setup −508.3 ps at SS (3,965 of 37,453 endpoints, adapter ``out_header`` to
                      crossbar ``line_meta``), −128.4 ps at TT; hold −55.5 ps at FF (137 endpoints, ``scan_in``
                      to crossbar scan inputs), in every mode
corners      PASS     14 of 14
ir           FAIL     0 of 2: static drop 2.399% on VSS and 2.213% on VDD against 2%, worst over ``u_pipe0``
                      at (45.7, 348.8) µm
============ ======== ===========================================================================================

The run took 3 hours 10 minutes to this point (ir reported at 11,359 s). Its constraint audit then ran
single-threaded for about 40 minutes a mode, and routing, sdc, clocks, constrained, exceptions, levels and goals
had not reported when the run was stopped at the session's end. They are still to be run on a top.

Own scripts
-----------

The scripts ran on T19's final netlist and SPEF with R9's extracted partition (``TOP_DIR=build/t19``):

==================== ======== ================================================================================
Script               Result   Figures
==================== ======== ================================================================================
``make flat-timing`` FAIL     full and reduced rate: setup −508.3 ps at SS on 4,107 endpoints, hold −52.7 ps
                              at FF on 139; boundary paths from ``scan_in`` to pipe-tree chain heads −313.7 ps;
                              inside each partition +106.0 ps (full) and +237.4 ps (reduced). Scan shift:
                              setup +660.8 ps, hold −41.0 ps, 44,176 gated registers untimed (OpenSTA passes no
                              edge through the kit's clock gate with its test enable held)
``make clock-table`` FAIL     pipe trees 198.4 to 226.1 ps, skew 26.0 ps on every partition in both rate modes
                              (pass); fabric 509.7 to 674.4 ps, skew 164.7 ps at SS (fail), the top's own
                              registers spanning all of it; scan shift not measurable (as above)
``make gray-spread`` PASS     41 pointer buses in each rate mode, largest spread 22.8 ps
``make block-stats`` FAIL     19 of 20: SLVT 0% of 333,719 cells, channels 9.98 µm (edges 5.05 to 11.54 µm);
                              partition utilization 66.8% against 58%
``make scan-sim``    PASS     50 of 50 chains, 70,265 flops, longest 1,661, on T19's netlist with R9's
``make rate-switch`` PASS     every mux output 500 ps high and low, every packet in order, on all eight pipes
                              and from four starting states
==================== ======== ================================================================================

The fabric tree's spread on the routed wires (509.7 to 674.4 ps against 480.9 to 539.1 ps on the same tree with
estimated wires) lies in the top's own registers. Some of their clock nets are among the route's shorts (``lvs`` names
``clknet_0_u_session/g_entry[49].entry_clk`` shorted to VDD and VSS), and the spread was not read further on
this database.
