T1 to T3: placement of mmf_top
==============================

The top is placed with the partitions as black boxes, their early views written from the placed partition with a
trial clock tree. Figures are at SS with ideal clocks, 5% OCV and the uncertainties in, from
``flow/report_modes.tcl``. Overflow is from two congestion iterations of global route on M2 to M7.

======= ======================================== ========== ========== ========== =========
Run     Change                                   full_rate  reduced    scan_shift Overflow
======= ======================================== ========== ========== ========== =========
T1      First floorplan, RTL of 179a0ea          −189.6 ps  −189.6 ps  +87.4 ps   487
T2      Registered source ports (45d90a2),       −239.1 ps  −239.1 ps  −29.2 ps   1,728
        adapters fenced to their SRAM pairs
T3      Partitions' chain ends moved under their −244.2 ps  −244.2 ps  −29.2 ps   1,825
        own column on the south edge
T4      Scan ends at 100 ps in the functional    −29.2 ps   −4.1 ps    −29.2 ps   794
        modes, wires over 150 µm split by repair
======= ======================================== ========== ========== ========== =========

In T1 all 325 ns of TNS lay on the fabric side into the adapters. ``srcN_tvalid`` reached the port skid
registers through about 15 logic levels and a 300-flop load enable, against the 450 ps input budget, and adapters
2 and 3 were torn between their SRAM row and the empty south spine. The adapter now registers every port input
before it decides (commit 45d90a2), and no source-port path fails in T2 or T3 (``src2_tready`` +77.1 ps).

Fencing each adapter to its SRAM pair's channel and a strip across its half of the spine first made global
placement diverge (GPL-0304), because the placer charged the soft blockages over the partition columns to every
fence. Those blockages were removed, each SRAM pair joined its adapter's fence group, and buffers that repair
drops in a fence now join it before legalisation. TNS fell from −325 ns to −2.7 ns and then −3.6 ns.

What is left in T3:

* The partitions' scan chain ends. The partition's view puts its ``scan_out`` pin 251 to 311 ps after the clock,
  and the top's port took 500 ps of output delay, so up to 400 µm of wire had 160 to 220 ps. The scan ends are
  used only in scan shift, where they have 4 ns, so their functional-mode budget at the top is now 100 ps
  (commit after T3, not yet placed). One net also kept a single 342 ps wire after repair, which a maximum wire
  length in ``repair_design`` will split.
* ``bus_ready`` at −29.1 ps in every mode. The early view asks 392.6 ps of the partition's clock tree plus 84.9 ps
  of setup. The routed partition (run R1) has a pipe tree of 199 to 228 ps, so its final views remove most of it.
* Crossbar line registers at −46 to −72 ps, which move from run to run.
* Overflow rose from 487 to 1,825, on M3, M5 and M7. The four 128-bit beat buses reach the sixteen line
  registers through the 10 µm inner channels beside the SRAM stack, where only M5 and M7 pass over the SRAMs.
  Crossbar cells also drift into the channels between partitions now that the columns carry no blockage.
* The allocator and pass-through register sit below the second SRAM row, about a third of the die height from
  the north edge, where the plan puts the pass-through register at mid-height.

Trial C (upper adapters' strips at the north edge, allocator between the SRAM rows) read −195.1 ps with an
overflow of 1,718 and was not carried on.

Run T4 carried the two fixes that T3 called for. The scan ends' functional-mode budget at the top is 100 ps, and
repair_design splits wires over 150 µm (with the kit's signal RC a 150 µm segment is about 26 fF and 65 ps).
Repair split 223 long wires with 391 buffers. Every chain end passes (scan_out[13] +56.5 ps, scan_out[33]
+74.4 ps), and no crossbar path is among the worst. The top is now placed within 5% of the period in every mode:

============ ========== ========== ==================================================
Mode         WNS        TNS        Worst path
============ ========== ========== ==================================================
full_rate    −29.2 ps   −237 ps    pipeN_bus_ready into each partition
reduced_rate −4.1 ps    −4.1 ps    u_regs/sess_commit to the allocator
scan_shift   −29.2 ps   −233 ps    pipeN_bus_ready into each partition
============ ========== ========== ==================================================

bus_ready fails by 29 ps on all eight partitions against the early view, which asks 392.6 ps of the
partition's clock tree. Global route overflow fell to 794 (M3 204, M5 208, M6 159, M7 128), still in the west
inner channel and around the crossbar, and with global-route parasitics the flow SDC reads −50.4 ps.
