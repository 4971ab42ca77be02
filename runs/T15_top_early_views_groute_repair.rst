T15: the top on the partition's early views, and repair on global routes
========================================================================

Run T15 built the top of commit 7a5f6a5 from synthesis on a new machine with T14's floorplan. To start before
the partition was routed, it was placed, given its tree and routed globally on the placed partition's early
views (``TOP_PIPE_VIEWS=abstract``). Its global-route stage held a new step that repaired slew, capacitance,
setup and hold on the global routes before the detailed route. That step did not finish and was taken out
again, so the committed flow is T14's.

=============================================== ============== ==============
Figure                                          T14            T15
=============================================== ============== ==============
Partition views                                 routed (R6e)   early (R8 placed)
Setup at placement, full and reduced rate       −75.2 ps       −59.3 ps
Partition pin-to-register latency (SS view)     from R6e       198.1 to 232.1 ps
Pad buffers of the tree                         not recorded   2,274 (1,625, 604, 45)
Slew repair buffers after the tree              6,694          6,843
Setup after the tree's repairs                  −16.7 ps       −247.5 ps
Hold before and after the tree's repair         +5.4 ps after  −326.7, +7.9 ps
Hold buffers after the tree                     411            6,947
Utilization after the tree                      69%            69%
Global-route overflows                          44             61
Setup and hold on the global routes             −343.7, −47.5  −338.8, −42.0 ps
=============================================== ============== ==============

The early views do not serve this stage. The worst setup path after the tree ends at ``pipe7_bus_valid`` at
−247.6 ps, and the tree's setup repair resized 5,172 cells without moving it, on 3,053 failing endpoints. The
placed partition's view gives its bus outputs a clock-to-output that the routed views do not (T14 met these
paths within 17 ps on R6e's views). Hold before repair was −326.7 ps and took 6,947 buffers, against 411 on
T14. The cause of that hold figure was not read from the paths and is not known; the early views are the one
input that differs from T14 beyond the partition's own run. The top must take its tree from the routed
partition's views, as the flow's default does.

The early LEF also differs from the routed one: its obstruction on M1 to M5 spans y = 0.517 to 87.233 µm of
the partition, the routed one 0.139 to 87.647 µm, so a top routed on it could place wires inside the
partition's edge rows.

Global routing took 21 minutes and left 61 overflows (27 on M5, 17 on M4, 14 on M6)::

    M4             1474366        402799           27.32%             2 /  0 / 17
    M5             1494312        702494           47.01%             0 /  1 / 27
    M6             1862760        252141           13.54%             1 /  0 / 14
    Total         11009915       3221718           29.26%             4 /  2 / 61

The repair on the global routes started with ``repair_design -max_wire_length 80 -slew_margin 30
-cap_margin 20`` on global-route parasitics. It printed its first row (105,148 nets to check) and no other in
47 minutes, and the run was stopped there. Each buffer it places reroutes nets for their parasitics, which
at this size is too slow. The setup and hold repair on global routes was not reached. Slew is repaired after
the tree already, so a next attempt would repair only setup and hold on the global routes. No detailed route
ran, and nothing of T15 was signed off.
