R17: partition shift hold repaired on the extracted wires
=============================== ====================== ========================================
Figure                          R14                    R17
=============================== ====================== ========================================
Tree-stage shift hold buffers   1,043                  16
ECO shift hold buffers          none                   22 in the first pass, none in the second
Cell area of the final database 4,810 µm² (58.6%)      4,731 µm² (57.6%, block-stats)
Setup at SS, flow report        +15.8 ps               +11.3 ps (full rate), +24.2 ps (reduced)
Hold at FF, flow report         +8.7 ps, +0.2 ps shift +5.4 ps, +5.2 ps shift
``signoff`` setup, worst mode   +11.1 ps               −9.3 ps (see below)
``signoff`` hold, worst mode    +0.18 ps               +5.2 ps
=============================== ====================== ========================================

``signoff run`` on the working tree (not ``--record``) passed 25 checks and failed two, slack and record. The
slack item is one endpoint in both rate modes::

    fail setup/full_rate/SS: -0.009287 ns (at least 0), scan_in[4] to u_out/bus_data[243]$_DFFE_PP_/SI

``scan_in[4]`` feeds a chain head on the pipe tree. In the functional modes the crossing bound of 1,000 ps
counted the port's 500 ps input delay and the 260.7 ps arrival of its reference register, which left 213 ps
for four hold buffers that the shift repairs need on that path (222 ps). The tester holds ``scan_in`` still
outside scan shift, so commit c3eb96d bounds the paths from ``scan_in`` to the pipe clocks at two fabric periods
in the functional modes at both levels, which keeps the crossing constrained. The flow report had passed
(+11.3 ps) because it times the ports from the tree's mean arrival, not from a reference register. The record
item failed on that slack figure alone. The partition is rebuilt with those constraints as run R18.

block-stats was run by hand on R17's final database against T32's routed top (not the flow's report target).
