T8: the crossbar fenced in a strip
==================================

Run T7 left the crossbar's line registers along the partitions' inner edges, where the placer had pulled them
towards their partition pins, and a source's select then fanned out over 90 µm to reach a line's 150 registers.
Run T8 (commit 7e37cef, the partition of run R4) fenced the crossbar at 60% in a strip across the spine below
the pass-through register, 116.9 × 27.9 µm, and the session unit at 60% in a strip below it.

Placement and tree
------------------

=============================================== ============== ==============
Figure (SS, placement parasitics)               T7             T8
=============================================== ============== ==============
Setup after placement (ideal clocks)            −85.0 ps       −63.0 ps
Setup TNS after placement                       −2.58 ns       −0.86 ns
Worst crossbar line register                    −85.0 ps       +62.0 ps
Negative crossbar endpoints                     67             0
Top register groups after padding               521.5 to 547.5 499.5 to 525.1
Pad buffers                                     2,726          2,176
Setup before repair                             −163.6 ps      −104.5 ps
Setup after repair                              −36.0 ps       +5.8 ps
Hold after repair                               −54.0 ps       +8.8 ps
Hold buffers                                    12,418         11,298
=============================================== ============== ==============

The worst placement paths are no longer the crossbar's but run from the register file's configuration
registers (``u_regs/underrun_cycles``) to the adapters' idle counters, 16 endpoints at up to −63.0 ps, which
repair after the tree cleared. With the R4 partition the ``bus_ready`` hold miss is gone.

Global route
------------

Global routing (33 minutes) ended with 494 overflows, against 25 on T7::

    M2   1549077   453822   29.30%   4 / 0 / 116
    M4   1461614   440017   30.10%   6 / 0 / 118
    M5   1483075   693553   46.76%   0 / 3 / 114
    Total                  31.60%  13 / 8 / 494

Of the 489 overflows in the congestion report, 390 lie between x = 80 and 140 µm and y = 80 and 120 µm, at the
strip's west end and in the channel beside it, where the 1,200 wires of the eight west lines leave the strip.
A 27.9 µm strip offers about 1,700 horizontal tracks on M2, M4 and M6 together for those wires and the other
traffic there. Timed on the global routes, setup read −512.8 ps (TNS −505.8 ns) and hold −229.5 ps (TNS
−210.1 ns). The paths behind these figures were not read. With that overflow and slack the detailed route was
stopped at its start.

The fence now spans the spine's whole lower height, from the register file to the pass-through register (68 µm,
about a quarter of it cells), and the session unit is placed freely (run T9).
