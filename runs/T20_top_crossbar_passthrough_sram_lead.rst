T20: the crossbar at 35%, the pass-through register beside the allocator, and SRAM clocks ahead
===============================================================================================

Run T16's detailed route did not converge, with 46% of its violations in the crossbar's box and 41% round
the adapters' SRAM rows. T20 changed three things on the routed partition views of R9 (commit 00a54a5):

- the pass-through register in two halves beside the allocator, each above the south pins of its 288 bits,
  so that its output bus no longer runs through the crossbar's centre;
- the crossbar fenced at 35% in one box across the spine below the allocator (57.0 µm tall, against 40 µm at
  50% in T16);
- the SRAM clock pins padded to 50 ps before the tree's target.

The last change came from a hold path read on T16's tree at FF. The SRAM's clock arrived 57 ps after the clock
of the adapter register that writes it, the kit's SRAM model needs 50 ps of hold, and the path carried three
hold buffers. Paths into the SRAM had 774.5 ps of setup slack, and paths out of it 659.8 ps::

    g_source[0].u_adapter/sram_wdata_even[105]$_DFF_P_/CLK   294.5 (clock at FF)
    g_source[0].u_sram_even.u_macro/clk                     351.6 (clock at FF)
    ... hold35415, hold35416, place17301, hold35417 ...      9.1 slack (MET)

Placement trials
----------------

The first floorplan, an uncommitted change on commit e3046a4, put the pass-through register in one fence
across the spine above the allocator and let the crossbar fill the spine beside the allocator as well. Its
timing-driven global placement stopped in the placer's buffering, as T18's had::

    [CRITICAL RSZ-2008] buffering pin wire6202/Y: wire step options empty

Keeping no resizer changes (``-keep_resize_below_overflow 0``, T20a) stopped at the same buffer, and the
message cannot be caught in Tcl (T20c). Both floorplans that stopped had the pass-through fence across the
whole spine, and the cause inside the placer was not found. Placed without timing (T20b), the crossbar's cells
crowded against the allocator's fence inside the crossbar's bounding box, which the global placer treats as
one region. The second floorplan (T20d) keeps the spine beside the allocator free for buffers.

================================ =========== =========== =========== ===========
Placement                        T16         T20b        T20d        T20e
================================ =========== =========== =========== ===========
Floorplan                        T14         first       second      second
Global placement                 timing      plain       timing      timing and routability
Setup after placement repair     −118.5 ps   −181.6 ps   −116.0 ps   −115.9 ps
Congestion check overflows       6,151       16,242      4,735       4,282
  of them at y 60 to 120 µm      4,801       2,278       3,832       3,446
  of them at y 120 to 140 µm     0           12,530      2           2
  of them at y 180 to 240 µm     1,341       436         846         762
================================ =========== =========== =========== ===========

The congestion check is a global route of the placed design with every layer at 75% and two rounds
(flow/groute_check.tcl). T20d's remaining overflow lies in the crossbar's upper part, vertical, at x 130 to
180 µm, on the crossbar's own nets. On T20d's global placement the crossbar's cells fill 44% to 53% of the
spine's width in the fence's upper 20 µm and 13% to 21% at y 70 to 85 µm: the placer packs them at its target
density of 60% where they pull and leaves the rest of the fence sparse.

T20e added ``-routability_driven`` to T20d's global placement, not committed. Its routability mode stopped at
once, because its own estimate of the weighted congestion (0.93) was already under its target (1.01), so it
inflated no cell. A partial placement blockage of 40% over the crossbar's fence (probe T21a) was counted as a
full one (GPL-0301, utilization 1,094.8%), so the placer cannot be held under its target density that way
either.

Tree, global route and detailed route of T20d
---------------------------------------------

T20d went on through make (commit 00a54a5, ``DROUTE_END_ITER=1``). The padding rounds ended with the groups
between 455.7 and 526.0 ps against a target of 516.1 ps.

================================================ ================ ================
Figure                                           T16              T20d
================================================ ================ ================
Setup and hold after the tree, before repair     −188.4, −73.2 ps −248.0, −73.0 ps
Slew repair buffers after the tree               6,672            6,008 (5,145 nets)
Hold endpoints and hold buffers                  3,045, 6,408     2,197, 3,510
Setup and hold after the tree's repairs          −32.2, +7.6 ps   −31.8, +3.3 ps
Utilization after the tree                       69%              68%
Global-route overflows                           44               26 (M6 10, M4 8)
Setup and hold on the global routes              −392.9, −41.5 ps −374.2, −76.1 ps
Detailed route, initial violations               114,229          114,584
================================================ ================ ================

The worst setup paths on the global routes end at crossbar line registers (``line_data`` here, ``line_meta``
on T16). The worst hold paths end at the register file's AHB input registers (``u_regs/cnt_sel[0]``, −76.1 ps
at FF), as on T16's tree before its hold repair, where their clock arrived after the tree's mean. The detailed
route matched T16's initial count within 0.3%, so the changes did not touch what stops the router. The run was
stopped in its first round, so that T19's sign-off had the cores. A separate initial route of T20d on five
threads wrote its violations out (57,530 of 114,584, capped at 10,000 a type) for comparison with T16's (57,354
written):

==================================================== ========= =========
Where, initial route, written violations             T16       T20d
==================================================== ========= =========
Crossbar box (T16 y 60 to 100 µm, T20d 80 to 120)    26,339    27,851
Adapters and SRAM rows (y 180 to 240 µm)             8,417     7,015
North edge (y 400 µm and above)                      3,930     4,021
On VSS or VDD                                        8,125     7,793
==================================================== ========= =========

The crossbar's violations moved with its cells and kept their number, and the adapters' count fell by 17%, with
half as many hold buffers. The crossbar's crowding is the first thing to remove. The next change to try is a
fence for each pair of lines, each sized at the placer's target density, so that the cells cover the box where
one large fence leaves most of it empty.
