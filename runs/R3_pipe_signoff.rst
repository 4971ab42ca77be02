R3: the partition signed off
============================

The partition was rebuilt from an empty build folder with ``make route-pipe`` at commit 0e0f83f. Every stage
gave the figures of run R2 again, to the tenth of a picosecond (SS setup +0.2, +21.1 and +637.5 ps, FF hold
+4.9, +4.9 and +6.7 ps in full rate, reduced rate and scan shift), 0 router violations, 147,309 µm of wire and
316,364 vias.

Stream-out
----------

In run R1 the deck reported that the GDS placed its cells apart from the database. ``flow/gds.py`` gave the DEF
reader the technology LEF only, so it did not know the cells' sizes and put every flipped cell (FS, FN, S) one cell
width or height away from its site. The script now passes the cell and macro LEFs as well, and a hardened block's
own GDS is merged under its name, so that the top's vias and the block's cannot overwrite each other.

Gate-level runs
---------------

The first full run, ``signoff run signoff/mmf_pipe.toml``, failed gatesim on the final netlist and with it power
and IR, which run the workload there::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 21 ns: scan_out not low in
    functional operation

The bench required ``scan_out`` low in functional operation, which is true of the RTL only. In the netlist each
scan output is the last flop of its chain. The check was removed from the bench, and the scan shift simulation
judges the chain outputs instead. The runs on the synthesized netlist had passed.

Result
------

``signoff run signoff/mmf_pipe.toml --record`` at commit a36c590 gives SIGNOFF PASS in all three modes, with 26
checks passed and the rest not applicable. runs/signoff.csv holds its figures.

======================== ==================== ===================================
Figure                   Limit                R3
======================== ==================== ===================================
Setup slack (SS)         not negative         +12.1 ps
Hold slack (FF)          not negative         +4.9 ps
Power, workload          none                 13.3 mW
Static IR drop           1.0%                 0.22% (1.5 mV)
DRC                      no marker            0 (19,156 markers in stock rules)
LVS                      clean                clean
Coverage                 90% lines, branches  100%, 100%
Mutants                  26 of 30, 14 of 20   28 of 30, 17 of 20
Placed cells             52,000               34,039 (25,883 at synthesis)
Utilization              58%                  73%
======================== ==================== ===================================

Utilization is 73% against the 58% target, because clock tree and hold repair added 8,156 cells to the 25,883 of
synthesis, most of them hold buffers on scan shift paths between chain neighbours. This is not judged by
``signoff`` and stays open.
