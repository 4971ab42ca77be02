T9: the crossbar fenced over the spine's lower height
=====================================================

Run T8's strip fence met timing through the tree but overflowed at global route, so run T9 (commit 81bb8ab, the
partition of run R4 with its ECO) let the crossbar fence run from the register file up to the pass-through
register, 116.9 × 68.8 µm with 29% of it cells, and placed the session unit freely. It was taken to the tree
and its repairs, not routed.

=============================================== ============== ============== ==============
Figure (SS, placement parasitics)               T7             T8             T9
=============================================== ============== ============== ==============
Setup after placement (ideal clocks)            −85.0 ps       −63.0 ps       −125.4 ps
Worst crossbar line register                    −85.0 ps       +62.0 ps       −21.0 ps
Worst adapter register (negative endpoints)     −43.1 ps (16)  −63.0 ps (16)  −78.1 ps (54)
Tree groups after padding                       521.5 to 547.5 499.5 to 525.1 511.8 to 644.4
Setup after repair                              −36.0 ps       +5.8 ps        −86.7 ps
Hold after repair                               −54.0 ps       +8.8 ps        −145.4 ps
Hold buffers                                    12,418         11,298         13,520
=============================================== ============== ============== ==============

Two things went wrong. The worst placement paths run from the register file's ``underrun_cycles`` registers in
the south-west corner to the adapters' idle counters (−125.4 ps into ``g_source[2].u_adapter/idle_count``),
and with the crossbar fence over the whole lower spine these wires go round it. And the tree's padding
overshot: after the first round of 1,747 pad buffers, groups arrived at 478.2 to 622.3 ps against a target of
525.7 ps, and 1,670 crossbar line registers and most adapter data registers were clocked later than 560 ps.
Why the pads overshot was not traced. A likely cause is that pads for groups inside the large fence were
legalised out of it, far from their drivers, but that was not checked.

T8's strip is the better start: it met timing through the tree, and its fault is local, the escape of the west
lines. The next floorplan keeps the strip and widens its west and east ends, and the ``underrun_cycles``
path wants a register in each adapter, which is an RTL change with this run as its reason.
