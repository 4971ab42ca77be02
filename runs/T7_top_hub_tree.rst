T7: the top's hub tree, repairs and full route
==============================================

The top was placed again (commit 5dce6e1, the scan_out change below) and given a new fabric clock tree, built
from a hub at mid-height as the plan intends, before timing repair and a detailed route without a bound on its
rounds.

Why the T5 tree missed
----------------------

Paths read from run T5's tree showed three causes. The tree builder had put the 353 clock gates on a macro tree
of their own and delayed the register tree by a 124 ps delay buffer to match it. Its H-tree, rooted at the south
edge, ended its fourth level at mid-height, so leaf buffers 100 to 200 µm away took up to 237 ps. And the root
mux drove the trunk directly, with 86 to 104 ps of delay.

.. code-block:: text

    124.4  714.8 v delaybuf_75_fab_clk/Y (BUFx16f_ASAP7_75t_L)
     36.6  963.9 v clkbuf_4_11_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    237.2 1201.1 v clkbuf_leaf_49_clk_regs/Y (BUFx16f_ASAP7_75t_L)

The new tree
------------

flow/cts_top.tcl now places the upper levels itself: a root buffer beside the mux, one trunk buffer, the hub at
186 µm, a branch buffer between each pair of partition rows, a feed buffer at the mouth of each partition's
channel and eight taps at the centroids of the spine's register groups. The tree builder grows only the local
trees below the taps and clock gates (``-clk_nets``). Each SRAM gets a buffer beside its clock pin. A padding
loop then times the tree and adds BUFx4 pads ahead of each early group until it is within about 14 ps of the
latest group before padding (535.7 ps). Padding ahead of a clock gate rather than below it delays the gate's own
clock too, which gave the adapters' gate enables about 100 ps.

============================================== ============== ==============
Figure (SS, placement parasitics)              T5             T7
============================================== ============== ==============
Fabric sinks, clock table                      408 to 657 ps  489.4 to 550.0 ps
Top register groups, mean arrival              n/a            521.5 to 547.5 ps
Partition registers (pin + 207 ps)             526 to 635 ps  525.3 to 535.7 ps
Top registers, each (SS)                       n/a            504.6 to 552.7 ps
Top registers, each (FF)                       n/a            316.5 to 354.5 ps
Pad buffers                                    n/a            2,726
Setup after placement (ideal clocks)           −53.6 ps       −85.0 ps
Setup before repair                            −330 ps        −163.6 ps
Setup after repair                             not run        −36.0 ps
Hold after repair                              not run        −54.0 ps
============================================== ============== ==============

Setup repair (four passes, 428 s) and hold repair (478 s, 12,418 buffers) now finish. Hold repair leaves the
eight ``bus_ready`` inputs at −54.0 ps and declines about 700 endpoints (SRAM write data, scan inputs) within
its margin, although their setup slack is above 50 ps. A timing ECO on the routed database repairs what is left
(flow/eco_top.tcl).

The ``bus_ready`` window
------------------------

The partition's view needs ``bus_ready`` 317.3 ps before its pipe clock pin at SS and holds it 60.2 ps after at
FF. The top's budget counts from the pipe clock port, since the top has no register on a pipe clock: data may
change at 0 ps (``-min 0``) and must arrive by 500 ps. At FF the top needs about 90 ps of delay from the port to
the partition pin, and at SS it may spend at most about 145 ps. A buffer chain is about twice as slow at SS as at
FF, so no chain meets both, and ``bus_ready`` keeps a hold miss of about 54 ps at the top. The partition's own
input path from ``bus_ready`` (about 460 ps at SS) leaves the top no room. This is listed as open.

``scan_out`` in the functional modes
------------------------------------

The partitions' chain ends lie up to 400 µm from the south pins, and in ``full_rate`` the 100 ps output budget on
``scan_out`` was missed by up to 585 ps on the T5 tree. The tester samples ``scan_out`` only in scan shift, so
the functional SDCs now drop setup to it (hold stays timed), and the top was placed again under them.

Route
-----

Clocks now route on M4 to M7. Global routing took 15 minutes and left an overflow of 25 (24 in T6), at the west
partitions' inner edges where the lines meet their pins. With global-route parasitics the flow constraints read
−308.9 ps of setup (TNS −59.9 ns) and −53.5 ps of hold (TNS −6.5 ns). Detailed routing ran on twelve threads
without a bound and converged in fourteen rounds and 89 minutes:

======= ========== ======= ==========
Round   Violations Round   Violations
======= ========== ======= ==========
0       67,446     4       451
1       22,935     5       229
2       21,202     6 to 12 42 and fewer
3       1,541      13      0
======= ========== ======= ==========

The antenna check found nothing. Fill and extraction (flow/final.tcl, 333 s) then read −283.8 ps of setup at
SS (TNS −126.2 ns) on 2,154 endpoints, almost all ``u_crossbar/line_data`` registers fed by the session
header and the adapters' read stages across the spine.

.. code-block:: text

     3   62.1  114.2   72.7  823.7 ^ u_crossbar/place24191/Y (BUFx5_ASAP7_75t_R)
     2   26.9  120.0  517.2 1340.9 ^ u_crossbar/place24190/Y (BUFx5_ASAP7_75t_R)

The placement shows why (doc/images/mmf_top_place.png). The placer spread the crossbar's line registers along
the partitions' inner edges, next to the pins that they drive, and put the session unit in the south of the
spine, so a source's data crosses up to 300 µm of spine and the crossbar's select logic inside the cycle that
ends at the line register. The plan puts the crossbar at mid-height, where the cycle into the line register is
short and the cycle after it, from the line register to the partition pin, is wire and buffers only. The next
placement fences the crossbar and the session unit at mid-height beside the allocator.

The clock table (``make clock-table REPORT_TOP_STAGE=5_cts``, top wires estimated, partition extracted) reads
the fabric clock at 489.4 to 550.0 ps at SS, a skew of 60.6 ps across the hierarchy, and 306.2 to 353.0 ps at
FF, against 600 and 100 ps. The pipe trees read 210.7 to 236.5 ps with a skew of 23.5 ps in full rate.

Stream-out and sign-off
-----------------------

The final stage was run by hand on the routed database without the ECO (flow/final.tcl in a scratch folder,
333 s, then flow/gds.py), to start ``signoff`` while the ECO ran. signoff's lvs check first failed with
``gds/cells: u_pipe0 (mmf_pipe) is not at its place in the GDS``: flow/gds.py passed the partition's LEF by a
relative path, which the DEF reader counts from the DEF's folder, so it placed a dummy macro of no size and
the four mirrored partitions landed one partition width west of their sites. With the path made absolute
the GDS was written again. The checks that had finished when this record was written:

============= ========= ================================================================================
Check         Result    Note
============= ========= ================================================================================
lock          PASS
design        PASS      14 of 14
placement     PASS      4 of 4
grid          PASS      7 of 7
lvs           PASS      7 of 7, on the corrected GDS (ASAP7 has no LVS deck: metal traced to cell pins)
drc           PASS      3 of 3 on 263 of the die's 1,312 windows; 195,465 markers in 21 rules that stock
                        blocks break too, not judged
size          OPEN      68,091 cells against 57,000, as in run F1
antenna       N/A       the kit has no antenna rules
structure     FAIL      ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` unread and not listed; PASS 7 of 7 once
                        listed (commit a957b0b)
crossings     FAIL      50 crossings at the partitions' reset and scan pins not listed; PASS 7 of 7 once
                        listed (commit a957b0b)
equiv         PASS      6 of 6, with scan_en = 0
gatesim       PASS      20 of 20, the bench on the synthesized and the final netlist
============= ========= ================================================================================

The timing sessions of that run had written these reports (worst slack) when this record was written:

============= ========= ================================================================================
Mode          Corner    Worst slack
============= ========= ================================================================================
reduced_rate  SS        setup −283.8 ps (``u_crossbar/line_data[200]``)
scan_shift    SS        setup +3,975 ps
full_rate     FF        hold −54.2 ps (``u_pipe0/bus_ready``), −38.8 ps on fabric paths (crossbar, session,
                        register file), 13 endpoints listed
reduced_rate  FF        hold −38.8 ps
scan_shift    FF        hold −54.2 ps (``bus_ready``)
============= ========= ================================================================================

The ECO stage (flow/eco_top.tcl) stopped twice with a segmentation fault in setup repair on the extracted
top, at the same step both times (worst slack −223.5 ps by then), the second time with no stack limit. The
stack trace ends in the unbuffer move's slew estimate (``rsz::Resizer::stitchTrees`` called from
``estimateSlewsAfterBufferRemoval``), which recursed without end. Setup repair now keeps existing buffers
(``-skip_buffer_removal``), and the third run passed that step. Its setup repair (462 s, 1,781 cells resized,
37 buffers) took the worst setup slack from −283.8 ps to −50.4 ps (TNS −1.0 ns on 94 endpoints, still crossbar
line registers), and hold repair (366 s, 8 buffers) left −19.7 ps on ``bus_ready``. Detailed placement then
stopped with ``DPL-0016 cannot place instance g_source[0].u_sram_even.u_macro``, a fixed SRAM that belongs to its
adapter's fence group, so the stage wrote no database. The crossbar placement described above remains the
lasting fix for setup.

Not run or not finished: signoff's routing, macros, power, ir, slack, clocks, electrical, sdc, constrained,
exceptions, levels and goals checks on T7 had not reported when this record was written (macros then passed 15
of 15, and rtl 6 of 6). The
flat timing, Gray spread, block figures, scan shift and rate-switch simulations were not run on T7.

Addendum: the layout run's verdicts
-----------------------------------

The run of signoff's layout checks on T7 without its ECO reported these verdicts before it was stopped:
lock, design, placement, grid, macros, parasitics and corners pass; size is open; slack is open (setup
−283.8 ps at SS on ``u_crossbar/line_data[200]``, output setup −11.9 ps on ``tm_out_data[27]``, hold −54.2 ps at
FF on ``pipe3_bus_ready``); electrical fails with 2,079 slew violations at SS (scan enable and ``scan_mode``
nets, long crossbar nets, the partitions' scan outputs) and 4 capacitance violations on crossbar inverters.
Structure and crossings failed there before the top's listings were added, and pass in a later run (7 of 7
each). Routing, power, ir, sdc, clocks, constrained, exceptions, levels and goals did not report.
