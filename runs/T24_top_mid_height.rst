T24: the top on the outline of the RTL freeze, pass-through at mid-height
=========================================================================

T24 (commit 174da3a, on partition R12) rebuilds the top on the outline that the partition's new size sets and
rearranges the spine around a middle row at mid-height. The floorplan script derives every position from the
partitions, SRAMs and fences that it queries::

    floorplan: top cells 10831 um2, SRAMs 12792 um2, partition 88.45 x 95.04 um
    floorplan: spine 116.9 um (area 77.1, SRAM pairs 116.9), die 323.784 x 433.350 um
    macros_top: middle row at 216.7 um, 34.8 um tall (allocator 34.8, pass-through 7.7), crossbar from 236.1
      to 301.7 um at 30%, lower SRAM row from 77.1 um

The die is 140,312 µm² against the 146,000 µm² goal, 1.34 tall to 1 wide. The upper SRAM pairs stay at the north
edge with their adapters' strips below them. The crossbar fills the band down to the middle row, which holds the
allocator in its centre and the pass-through halves beside it, centred at 216.7 µm, so that each half of the
576-bit bus is 216.7 µm long. The lower SRAM pairs sit below the middle row with their strips above them, and the
register file, session unit and session SRAM fill the south. An independent review of the new plan worked
cases through it (F1 to F6 in doc/design_review.rst).

Fabric clock tree
-----------------

The tree stage now finds its hub at the centre of the allocator's fence instead of a typed 186 µm, splits the
top's sinks into bands at the two branch points and the hub instead of at typed heights, and drives the trunk
and branches through equal stages of at most 100 µm at double width and spacing::

    cts_top: hub at 216.7 um, branches at 115.7 and 325.8 um
    clock_balance: partition fab_clk pin to register latency 182.7 to 228.7 ps
    clock_balance: placement round 0, 699 groups, arrivals 416.6 to 558.8 ps, target 558.8 ps
    clock_balance: placement round 3, 699 groups, arrivals 495.3 to 568.9 ps, target 558.8 ps

With stages of 50 µm the partitions' registers came to 610 ps at placement, so the stages were lengthened to
100 µm before the run. The leaf clusters were cut from 24 sinks within 40 µm to 20 within 30 µm for the
pass-through's clock slew. The route stage then measures the tree on global-route parasitics and pads it in two
incremental rounds::

    clock_balance: global_routing round 0, 699 groups, arrivals 488.8 to 598.6 ps, target 598.6 ps
    clock_balance: global_routing round 1, 699 groups, arrivals 510.7 to 596.8 ps, target 598.6 ps

On global routes the tree came out about 40 ps later than estimated (598.6 against 558.8 ps), against 120 to
150 ps with the one-buffer trunk of T13. The earliest groups are the SRAMs, which are clocked 50 ps ahead.

Failed attempts in the route stage
----------------------------------

Three versions of the route stage stopped before the detailed route, and each was read and changed:

- Measuring the tree with ``estimate_parasitics -global_routing`` inside an incremental route stopped with
  EST-0005. The rounds now measure first and pad inside the incremental route.
- Repair on global routes after the incremental rounds stopped with EST-0104 (inconsistent parasitics state),
  first at the estimate and then inside ``repair_timing``.
- A full global route between the rounds, to restore the parasitics, routed the clock nets afresh and moved
  the latest group from 598.6 to 625.6 ps, which undid the balance.

The stage now balances in two incremental rounds and leaves slew, setup and hold repair to the ECO on the
extracted route, as before.

The flow constraints leave the pipe bus window against ``pipeN_clk_out`` out. With both corners loaded, the
forwarded clock took the slow corner's latency through the partition against the fast corner's data, hold read
−136.6 ps on ``pipe6_bus_data[97]`` after the tree, and the hold repair put 3,411 buffers on the bus outputs
and then stopped the legaliser on an SRAM of a fence group (DPL-0016). With the fast corner alone the same path
had +2.8 ps.

=============================================== ================ ==================
Figure                                          T23              T24
=============================================== ================ ==================
Die                                             310.4 × 404.2 µm 323.8 × 433.4 µm
Pass-through register from the south edge       37%              50%
Hold buffers in the tree stage                  ..               101
Setup after the tree stage, estimated (SS)      ..               −63.6 ps
Global-route overflow                           0                5
Setup on global routes, before balance (SS)     −85.7 ps         −72.9 ps
Hold on global routes, before balance (FF)      −4.5 ps          −12.6 ps
Setup on global routes, after balance (SS)      ..               −101.7 ps
Hold on global routes, after balance (FF)       ..               −5.9 ps
Fabric arrivals on global routes                ..               510.7 to 596.8 ps
=============================================== ================ ==================

After the balance the worst setup path on global routes runs from the register file's session commit
(``u_regs/sess_commit``) in the south-west corner to the allocator's session registers at mid-height, about
200 µm, −101.7 ps. The worst hold paths are scan inputs of the adapters and the session table, −5.9 ps at FF.

Detailed route
--------------

The detailed route started from 67,923 violations and came down to 271 in 9 rounds and to between 42 and 63
from the 20th round on, where the router switched to its guide-tile rounds::

    [INFO DRT-0199]   Number of violations = 67923.
    [INFO DRT-0199]   Number of violations = 2651.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 44.

T23 had reached 0 in 21 rounds. The 52nd round did not stand still, as it seemed at the time: the router's log
is written in blocks, and the round had finished with 44 violations. The log's last table shows what held them::

    Viol/Layer          M3     M4     M5     M6
    Metal Spacing        1      0      0      0
    Rect Only            0      6     36      0
    Short                0      0      0      1

M4 to M7 allow only rectangles (LEF58_RECTONLY in the kit's technology LEF). The 0th round had 103 such
violations on M4, 99 on M5 and 18 on M6, and M4 and M5 kept about 48 of them from round 3 on, while T23, with no
rule on the trunk, had none. The trunk's rule at double width on M4 to M7 is the likely cause, and T26 tests it
by keeping double width on M6 and M7 only (runs/T26_top_tree_unpad.rst). No routed database of T24 was written,
and its ECO, final database, GDS and sign-off have not run.
