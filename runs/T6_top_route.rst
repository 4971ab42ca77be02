T6: the top's first route
=========================

The top was routed from the tree of run T5c (commit f612c32 and after) on M2 to M7, with no timing repair, to
get a first GDS and a first run of every check. Detailed routing was bounded to one round, because its first
round alone took about half an hour and the four-round run that was tried first had 21,706 violations at 40% of
that round.

Global route
------------

Bounded to ten rounds of rip-up and reroute (the stock fifty ran at 90 s each), global route ended with an
overflow of 24, against 794 after two rounds in run T4. The channels that overflowed in T4 now carry the
partitions' clock chains and buffered lines, and M3 and M5 are the fullest layers (47% and 45%).

=========== =========== =========== ==================
Layer       Usage       Overflow    Direction
=========== =========== =========== ==================
M2          24.8%       2           horizontal
M3          47.0%       2           vertical
M4          26.3%       2           horizontal
M5          45.1%       9           vertical
M6          13.3%       3           horizontal
M7          20.8%       6           vertical
=========== =========== =========== ==================

With global-route parasitics the flow constraints read −542.8 ps of setup (TNS −672 ns) and −327.8 ps of hold
(TNS −500 ns), against −315.4 and −204.2 ps on the placement estimate after the tree.

Detailed route and sign-off
---------------------------

The first detailed-routing round took 28 minutes on eight threads and left 62,346 violations with 1,760,204 µm
of wire and 1,247,637 vias. The router runs a second round even when ``-droute_end_iter`` is 1, and that round
brought the count to 21,755 in another 31 minutes; the antenna check found nothing. The stage took 71 minutes.

============================ ============
Figure                       T6
============================ ============
Global route overflow        24
Violations after round 1     62,346
Violations after round 2     21,755
Antenna violations           0
Wire length (round 1)        1,760,204 µm
Vias (round 1)               1,247,637
============================ ============

The final stage (fill, extraction) and the stream-out were then run by hand with the committed scripts
(flow/final.tcl, flow/gds.py). Fill placed 1,083,029 filler cells, extraction gave 91,617 nets, and with the
extracted parasitics the flow constraints read −478.8 ps of setup at SS (TNS −803 ns). flow/gds.py wrote
build/mmf_top/6_final.gds in 52 s with the partition's GDS merged into its eight instances and the nine SRAMs as
black boxes. ``signoff run signoff/mmf_top.toml --only placement,macros,grid,antenna,size,goals`` then passed
placement (4 of 4), grid (7 of 7) and macros (15 of 15), and the die_area_um2 goal (125,410 µm² against 125,550);
size stays open at 68,091 cells, and the goal on bench_pipe_word_pct could not be judged because that run had no
bench. Routing, timing, power, IR and the decks have not run on the routed top yet.

A clean route needs the floorplan to leave no overflow and the tree of run T5 to be replaced first, so the next
pass starts from the clock tree.
