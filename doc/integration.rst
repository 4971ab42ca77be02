Norrislake-MMF integration guide
================================

Norrislake-MMF is delivered as one hard macro, ``mmf_top``. It holds the source adapters, the allocator and
crossbar, the session unit, the AHB-Lite register file and the pass-through register. It also holds nine SRAMs
(eight ``fakeram_256x128`` and one ``fakeram7_64x256``) and eight copies of the hardened partition
``mmf_pipe`` (``u_pipe0`` to ``u_pipe7``), one for each packet pipeline. You place ``mmf_top`` on the chip, feed
its clocks, resets and supplies, and connect its ports as doc/interface.rst specifies. That document is the
reference for every port, register and protocol. This guide covers what you need beyond it to integrate the
macro. The plan (doc/plan.rst) gives the structure and the reasons behind the sizes.

The design is not signed off yet. The section `Open items`_ lists what is still open, with the run that gave
each figure.

Instantiation
-------------

``mmf_top`` has no parameters. The FIFO depth is set in the package ``mmf_pkg`` and is part of the hardened
layout. Every port of the macro is on one of its four edges, and you connect them by
abutment or routing at the chip level. The partitions and SRAMs are internal, so you do not connect them.

The SRAMs are black boxes in the layout. The top's GDS holds their cells without any drawn shapes, and you
must merge the layouts of ``fakeram_256x128`` and ``fakeram7_64x256`` from your memory supplier before DRC and
LVS. The partitions are merged into the top's GDS by the flow.

Views
~~~~~

``make handoff`` writes the views of both levels from their routed final databases, one folder a level:
``build/handoff/mmf_top/`` and ``build/handoff/mmf_pipe/``. The partition's views are there for analysis
inside the macro, for example a flat timing run, and you do not need them to place ``mmf_top``.

=============================== ===========================================================================
File                            Contents
=============================== ===========================================================================
``LEVEL.gds``                   The layout, as the flow streamed it out (``build/LEVEL/6_final.gds``)
``LEVEL.lef``                   Abstract with the pins, the supply pins and the outline. Every layer that
                                the level uses is an obstruction over the block
``LEVEL_SS.lib``, ``_TT``,      Timing model at each corner, each written in a session that read only that
``_FF``                         corner's libraries
``LEVEL.v``                     Netlist without taps, fillers and decaps
``LEVEL_physical.v``            Netlist with every placed cell and the supply connections
``LEVEL_SS.spef``, ``_TT``,     Parasitics of each corner. The slow corner's file is the flow's extraction,
``_FF``                         and the others are extracted again from the final database
``sdc/MODE_SS.sdc``, ``_TT``,   The sign-off constraints of each mode, read on the final layout at each
``_FF``                         corner and written out with every reference register named, so that no
                                helper is needed
``sdc/MODE_source.sdc``         The same constraints as committed, with the reason for every exception
``reports/clock_latency_*.rpt`` Each clock's insertion from its port to the registers, at each corner
=============================== ===========================================================================

The timing models are written from constraints that hold ``scan_mode`` at 0 and define the fabric clock and
both pipe clocks of each pipe, so they carry both rates. They set no driving cell, because the timing model
would count it into every arc and your own driver would then be counted twice. They carry no derate and no
clock uncertainty, so you must apply your chip's own on-chip variation and uncertainty on top of them. The
ASAP7 kit has one set of extraction rules, so the three SPEF files carry the same resistances and capacitances
and differ only in the corner that they are read with.

The port budgets in the constraints count from a reference register whose clock arrives nearest the mean of
its clock's registers. Sign-off reads the constraints in one session for each corner, where that register can
differ, so each corner has its own file. Use the file of the corner that you time at.

The top's timing models treat each partition by its own timing model of the same corner, from
``build/mmf_pipe/views/``. These must be the views that the top was routed on.

``make handoff`` never starts a flow stage. If a final database, its SPEF or its GDS is missing, or the SPEF
or GDS is older than the database, it stops and names the target that builds it (``make route-pipe`` or
``make route-top``). A view is written again only when
one of its inputs has changed. The last step checks that every view exists, is not empty and names the level,
and the target fails otherwise.

Clocks and modes
----------------

================== ========== =========== ============================================================
Clock              Period     Setup       Drives
                              uncertainty
================== ========== =========== ============================================================
``fab_clk``        1.000 ns   30 ps       The top, the SRAMs and each partition's receive side
``pipeN_clk_fast`` 1.000 ns   30 ps       Pipe side of partition N at full rate
``pipeN_clk_slow`` 1.3333 ns  40 ps       Pipe side of partition N at reduced rate
``scan_clk``       10 ns      40 ps       Every scan register, in shift only
``pipeN_clk_out``  selected   selected    Output, the selected pipe clock that the bus of pipe N is timed to
================== ========== =========== ============================================================

The hold uncertainty is 8 ps for every clock. All input clocks are asynchronous to each other. A rate switch
waits for the clock that it goes to, so that clock must run before you switch a pipe to it.

The macro is signed off in three modes, each with its own constraints in ``sdc/``:

================= ==============================================================================
Mode              Setting
================= ==============================================================================
``full_rate``     ``scan_mode`` and ``scan_en`` at 0, every pipe on its fast clock
``reduced_rate``  ``scan_mode`` and ``scan_en`` at 0, every pipe on its slow clock
``scan_shift``    ``scan_mode`` and ``scan_en`` at 1, ``scan_clk`` on the fabric tree and every pipe tree
================= ==============================================================================

The rate is chosen for each pipe through its register, so in operation some pipes may run at full rate and
others at reduced rate. Each pipe's bus and pipe-side paths involve only its own pipe clocks, and the fabric
side is constrained the same way in both rate modes, so a mix of rates is timed by the two rate modes
together, each pipe in the mode of its rate. The bench runs such a mix in its ``test=random`` run with
``+mixed``.

Every port budget in these constraints counts from the clock's mean arrival at the port registers of the
routed macro, not from the clock port. The budgets that you must meet outside the macro are as follows.

============================================ ================== ============================
Ports                                        Clock              Outside the macro, each way
============================================ ================== ============================
``srcN_*``, ``tm_in_*``, ``tm_out_*``        ``fab_clk``        450 ps
``ahb_*``                                    ``fab_clk``        550 ps
``pipeN_bus_*``                              ``pipeN_clk_out``  See `Pipe buses`_
Every fabric port and ``scan_*``, in shift   ``scan_clk``       4 ns
============================================ ================== ============================

The resets are bounded at 1 ns from their pins in the functional modes and 5 ns in scan shift, with no hold
check, because their release is retimed by the reset synchronizers.

Changing a pipe's rate
~~~~~~~~~~~~~~~~~~~~~~

A pipe starts at full rate after a reset of both of its domains. To move pipe P to the other rate, follow these
steps through the AHB-Lite port.

#. Read ``PIPE_STATUS`` (0x104 + 32 × P) and check that bit 0 (switching) is 0.
#. Write ``PIPE_CTRL`` (0x100 + 32 × P) with bit 1 set to the new rate (1 for reduced rate) and bit 0 at the
   enable that you want. The switch starts only if the new rate differs from the current one.
#. The allocator stops granting lines of pipe P. Packets for the pipe wait in their queues, and other pipes
   carry on.
#. The sequencer waits until both lines of the pipe are free and hold all their credits, then for four fabric
   cycles, and then until the partition reports that it is drained. It then loads the new select into the
   partition's glitch-free clock mux.
#. The mux moves ``pipeN_clk_out`` to the other clock with no pulse shorter than 500 ps. Your receiver must
   therefore run on ``pipeN_clk_out``, never on ``pipeN_clk_fast`` or ``pipeN_clk_slow``.
#. Once the partition reports the new rate, grants resume and bit 0 of ``PIPE_STATUS`` clears. Poll it until
   it reads 0. Bit 3 of ``PIPE_STATUS`` and bit 1 of ``PIPE_CTRL`` then read the new rate.

Do not write ``PIPE_CTRL`` while the switch runs. Its rate bit is then ignored and ``FLAGS.rate_ignored`` of the
pipe (bit P of ``FLAGS`` at 0x010, write 1 to clear) is set, although its enable bit is written. A switch to a
clock that is stopped stays in progress with the bus idle until that clock runs. A switch that meets a reset of
either domain waits until the link has opened again. ``STATUS`` (0x00C) shows the switching, reset, drained
and rate bits of all eight pipes in one word.

Pipe buses
~~~~~~~~~~

Each pipe bus is timed at the macro's pins against the rising edge of ``pipeN_clk_out``, which leaves beside
its bus on the same edge. The window that your receiver must meet, for the outputs and for
``pipeN_bus_ready``, is given in the section Pipe bus window of doc/interface.rst. Sample the bus and launch
``pipeN_bus_ready`` from registers on ``pipeN_clk_out``.

Resets
------

Each reset pin is active low. It asserts asynchronously and is released through a two-flop synchronizer in
every unit that uses it, so the logic behind it stays in reset for two to three cycles of its clock after the
pin rises. The top's units (adapters, allocator, crossbar, session unit, register file and pass-through) take
the fabric reset from a release flop after that synchronizer, so they stay in reset for three to four fabric
cycles after ``fab_rst_n`` rises.

================= ==========================================================================================
Reset             Effect when asserted alone
================= ==========================================================================================
``fab_rst_n``     Clears the adapters, allocator, crossbar, register file and every partition's receive
                  side. ``srcN_tready`` and ``ahb_hreadyout`` are low. Every link closes. Each pipe bus
                  still gives out the words in its output registers, up to two beyond the word presented,
                  and ends a packet that is still open after them with ``bus_end`` and ``bus_error`` on one
                  more word. Registers and the top's counters return to their reset values and the session
                  table to invalid. The pipe clock selects and the pipe-side counters keep their values.
``pipeN_rst_n``   Clears the pipe side of partition N and its pipe-side counters. ``pipeN_bus_valid`` drops at
                  once. Link N closes, its FIFOs are cleared and their credits go back to the crossbar.
                  Packets for pipe N whose first beat arrives while the link is closed are dropped whole and
                  counted. Other pipes and the sources are not affected.
================= ==========================================================================================

A reset of one domain alone never changes a pipe's clock select. The select of pipe N returns to the fast
clock only while ``fab_rst_n`` and ``pipeN_rst_n`` are low together. After a fabric reset alone, the rate bit
of ``PIPE_CTRL`` reads back the rate that the partition reports. ``ahb_hreadyout`` stays low in the first cycle
after the fabric reset is released, and an access started in the first cycle in which it is high gets the
normal response. A link opens again only when both of its domains are out of reset and every credit of the
cleared entries has returned.

Scan
----

Every register is a mux-scan flop except the reset synchronizers, the top's reset release flops and the flops
of the partitions' glitch-free clock muxes. The macro has 50 chains, each with its own ``scan_in`` and ``scan_out`` bit.

============================ =========== ===================================================================
Chains                       Level       Flops
============================ =========== ===================================================================
0 to 9                       top         About 1,640 each, on the fabric tree
10 + 5 × N + K, K = 0 to 2   partition N About 1,630 each, on the partition's fabric tree
10 + 5 × N + K, K = 3 and 4  partition N About 905 each, on the partition's pipe tree
============================ =========== ===================================================================

The stitcher numbers a partition's fabric-tree chains first. The partition of run R9 has 6,708 scan flops in
chains of 1,632, 1,633, 1,633, 905 and 905, and the 50 chains of T19's netlist with R9's partition hold 70,265
flops, the longest 1,661 (``make scan-sim``, all 50 shifting correctly). The chains are ordered again after
each level's clock tree, so take the final lengths from the scan shift simulation on the netlist you receive.

Shift runs on ``scan_clk`` alone, with ``scan_mode`` and ``scan_en`` at 1. In ``scan_mode`` the root test mux
(``u_clk_mux``) puts ``scan_clk`` on the fabric tree and on every partition's ``fab_clk`` pin, each partition's
pipe tree takes its ``fab_clk`` input in place of the pipe clock, and the reset synchronizers pass the reset
pins straight through. The clock gates take their test enable from ``scan_en``, so they are open during shift.
The ``scan_shift`` constraints hold ``scan_en`` at 1 on each scan flop's SE pin rather than on the port, so the
registers behind the clock gates are timed in shift. In them ``scan_en`` has the tester clock's input budget and
the gates' checks on their test enable are cut, because ``scan_en`` does not change in the mode.
The root test mux is a plain AND-OR cell, so change ``scan_mode`` only while ``fab_clk`` and ``scan_clk`` are
both low. Change ``scan_en`` only with the clocks stopped, because it is not timed for setup in the functional
modes. No chain leaves its clock tree or ends on a synchronizer's first stage, so there are no lockup
latches.

The scan ports are on the south edge. The top's own chain ends sit beside the clock root, and each partition's
chain ends sit below the inner half of its column. In the functional modes ``scan_out`` carries the last
register of each chain with no setup budget, so you must not sample it there.

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``, and no power domains. Its supply pins are the M9
straps of the top's M8 and M9 mesh. The partitions take their supply from the top's M6 straps onto their own
M5 straps, and the SRAMs from the top's M5 straps onto their M4 pins.

The grid is analysed with the supply fed at bump sites on M9, which ``flow/bumps.py`` writes from the top's
grid into the ``[power]`` table of ``signoff/mmf_top.toml``. Each rail's bumps are 50 µm apart in both
directions, ``VDD`` from (25, 25) µm and ``VSS`` from (50, 50) µm, so the two rails are staggered by half a
pitch. Each bump is taken as a 16 µm pad that feeds the M9 strap of its rail under it at five points. Your
package must place a bump of the right rail on every site of that table, or the drop figures below do not
hold.

The specification allows a static IR drop of 3% per rail. The drops of the levels add, so the share is 2.5%
for the top's grid and 0.5% inside a partition, computed at the typical corner as a share of its 0.70 V.

============================ ================================ =========================================
Figure                       Measured                         Run
============================ ================================ =========================================
Partition static drop        0.20% on ``VDD``, 0.18% on       R18, ``signoff`` ir
                             ``VSS``
Top static drop              2.50% on ``VDD``, 2.35% on       T32e, ``signoff`` ir (RTL before the
                             ``VSS`` at 222.6 mW              allocator retiming of e01d397)
Partition workload power     13.29 mW                         R18, ``signoff`` ir
Each ``fakeram_256x128``     3 mW                             Counted by the specification
``fakeram7_64x256``          2 mW                             Counted by the specification
============================ ================================ =========================================

The workload is the bench's ``test=workload`` run, in which sources 0 and 1 stream back-to-back 64- and
128-byte packets into pipe 0 and sources 2 and 3 into pipe 7, with every bus ready. The partition's power is
that of ``u_pipe0`` in this run. The top's figures will be taken again on its first route of the current RTL.

Pin orders and partition placement
----------------------------------

The pin order of each level is committed as a table beside its generator, ``flow/pin_order_mmf_top.csv`` for
the macro and ``flow/pin_order_mmf_pipe.csv`` for the partition. Each row gives a pin, its edge (``north``,
``east``, ``south`` or ``west``), its layer and its offset in µm along that edge. The offset is measured from
the level's south-west corner, along x on the north and south edges and along y on the east and west edges,
to the centre of the pin. The rows run round the edges in that order, each edge from its low end.
``make pin-order-tables`` writes both tables again from the floorplan databases. ``make check-pin-order-top``
compares the macro's table with the top's floorplan, and CI compares the partition's table with the placed
partition (step ``pin_order_pipe``).

=============================== ========================================================================
Edge of ``mmf_top``             Ports
=============================== ========================================================================
north (M5, and M7 for every     ``src0_*`` to ``src3_*`` over their adapters, ``tm_in_*`` over the
other ``tm_in_*`` bit)          spine's centre
south (M5)                      ``ahb_*``, ``tm_out_*``, ``fab_clk``, ``fab_rst_n``, ``scan_*``
west (M4)                       ``pipe0_*`` to ``pipe3_*``, each level with the partition pin it joins
east (M4)                       ``pipe4_*`` to ``pipe7_*``, each level with the partition pin it joins
=============================== ========================================================================

The partition's table is in its own frame (R0). Its west edge is the inner edge, with the fabric-clock ports,
and its east edge is the outer edge, with the pipe clocks and the bus, all on M4. The partitions stand in two
columns of four with 10 µm channels between them, 5 µm from the side edges and 11.5 µm from the north and
south edges. Pipes 0 to 3 fill the west column from north to south, mirrored (MY) so that their inner edge
faces the spine, and pipes 4 to 7 fill the east column in the same order, unmirrored (R0). In the floorplan of
run T24 the partitions' lower-left corners are as follows.

=========== ============= ======================== =========== ============= ========================
Instance    Orientation   Lower-left corner (µm)   Instance    Orientation   Lower-left corner (µm)
=========== ============= ======================== =========== ============= ========================
``u_pipe0`` MY            (4.932, 326.784)         ``u_pipe4`` R0            (230.304, 326.784)
``u_pipe1`` MY            (4.932, 221.760)         ``u_pipe5`` R0            (230.304, 221.760)
``u_pipe2`` MY            (4.932, 116.688)         ``u_pipe6`` R0            (230.304, 116.688)
``u_pipe3`` MY            (4.932, 11.664)          ``u_pipe7`` R0            (230.304, 11.664)
=========== ============= ======================== =========== ============= ========================

Open items
----------

The items below are open on the macro as it stands. Each figure names the run that gave it, and
``signoff/pending`` lists the open ``signoff`` checks.

- Top sign-off. Run T36 is the newest top with a final database and GDS, on the current RTL and flow.
  ``signoff`` on it reads −51.5 ps of setup at SS over 74 endpoints, on the session template's path to the
  crossbar lines, with hold met in every mode, and 6 pins up to 16 ps over the slew limit at SS.
  ``signoff``'s clock check passes on T36 in all three modes, with at most 40.4 ps of clock pin slew at TT
  against 60 ps and the port registers within 24.6 ps of the mean arrival at every corner.
  The rest of ``signoff`` last ran on T34, which passed LVS, DRC and 17 other checks.
- Top IR drop. T34 gives 2.5147% on ``VDD`` beside an upper SRAM against the top's share of 2.5%, and passes
  on ``VSS``. T35's grid puts vias on the rails beside the SRAMs that T34's 2 um SRAM halo left without.
- Fabric clock. The clock table on T34's extracted wires gives 487.5 to 597.2 ps at SS, inside the 600 ps
  insertion, and 109.7 ps of skew across the hierarchy against 100 ps. The SRAMs lead by 50 ps for their hold
  (487.5 to 502.5 ps), 35 ps from T35 on. The pipe trees pass in both rate modes (199.9 to 234.9 ps, skew
  34.8 ps).
- Flat timing on T34 with R18's partition misses setup by 77.9 ps at SS on ``ctl_rate_now``, which T35
  registers, and by 15.4 ps from the register file's address to a partition's counter acknowledge. Hold is met
  at FF (+2.3 ps).
- ``pipeN_bus_ready`` against ``pipeN_clk_out``. The partition samples it on its own pipe clock, which leads
  the forwarded clock, so your receiver has 200 ps after ``pipeN_clk_out`` at 1.0 GHz (see doc/interface.rst).
- Surviving mutants: ``signoff`` reports partition mutant 101 and top mutants 8, 103, 104 and 111 as survivors.
  ``make formal-mutants`` proves each equivalent under the input rule that the top gives the mutated unit.
