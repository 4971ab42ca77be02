T10: the crossbar strip with a leg at each side
===============================================

T8's crossbar strip overflowed at its west end, where the west column's 1,200 line wires leave a 28 µm tall
strip. Run T10 (commit 40b1e54, placement only, with the R4 partition's views) kept the strip and added a
20 µm wide leg down each side of the spine to the register file, so that the line registers of each column can
sit along a 73 µm edge, and put the session unit between the legs.

=============================================== ============== ============== ==============
Figure (SS, placement parasitics, ideal clocks) T8             T9             T10
=============================================== ============== ============== ==============
Worst setup                                     −63.0 ps       −125.4 ps      −146.8 ps
TNS                                             −0.86 ns       −2.02 ns       −4.67 ns
Worst crossbar line register                    +62.0 ps       −21.0 ps       +10.8 ps
Worst adapter register (negative endpoints)     −63.0 ps (16)  −78.1 ps (54)  −146.8 ps (77)
Worst session unit register                     +35.5 ps       +67.9 ps       −23.6 ps
Worst register file register                    +24.2 ps       +23.7 ps       −41.0 ps
=============================================== ============== ============== ==============

The crossbar itself stays clean, but in all three fences the worst paths run from the register file's
``underrun_cycles`` registers in the south-west corner to the adapters' idle counters::

    place17399/Y (BUFx2_ASAP7_75t_R)                     179.7  505.3
    g_source[3].u_adapter/idle_count[1]$_SDFF_PP0_/D            1092.5
    slack (VIOLATED)                                           -146.8

The west leg lies across the way from the register file to the adapters, and these wires go round it. So
every fence that puts the crossbar in the lower spine lengthens this path, and its figure, not the crossbar's,
decides between them. A register for ``underrun_cycles`` in each adapter would take the path out of the
comparison. That RTL change followed (commit 313044b), with runs T8 to T10 as its reason, and has not been
placed yet. T10 was not taken to the tree or to global routing, so its congestion is not known. The flow returns
to T8's strip, which met timing through the tree.
