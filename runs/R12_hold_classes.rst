R12: the partition's hold buffers by class
==========================================

The partition ``mmf_pipe`` of run R12 carries every cell that its hold repairs added, named ``hold`` and a
number by ``repair_timing -hold``. This record reads them from R12's final database
(``build/mmf_pipe/6_final.odb`` with ``6_final.spef``), sorts them by the path each one serves, and gives the
cause of each class and what could remove it at its cause. Nothing in the flow was changed, and no database was
written.

Each cell was read in sessions of its own, with the flow's setup (``flow/kit.tcl``), the FF libraries alone and
the extracted wires. The worst hold path through the cell's input was reported in each of the flow's
constraints (``flow.sdc``) and the three sign-off modes. A cell is classed by its path in the constraints of the
stage that added it, which is ``flow.sdc`` for the tree and route stages and ``scan_shift.sdc`` for the scan
stage. Its stage follows from the stage databases (``stage/5_2_repair.odb``, ``5_cts.odb`` and
``5_route.odb``).

Count
-----

The database holds 2,243 hold cells (163.7 µm², 3.5% of the 4,732 µm² of final cells), not the 1,487 that the
stage logs give. All are ``BUFx2_ASAP7_75t_R`` except one ``BUFx3`` and one ``BUFx12f``. The tree stage's log
line counts 1,094, but its database holds 1,831 cells of that name that were not in ``stage/5_1_tree.odb``::

    [INFO RSZ-0032] Inserted 1094 hold buffers.        (logs/5_1_cts.log)
    [INFO RSZ-0032] Inserted 393 hold buffers.         (logs/5_2_scan_hold.log)

=============================================== ============= =================== =================
Stage                                           In its log    Added in database   Left in 6_final
=============================================== ============= =================== =================
Tree stage, ``flow.sdc``, 10 ps margin          1,094         1,831               1,827
Scan stage, ``scan_shift.sdc``, 15 ps margin    393           393                 393
Route stage, global routes, 8 ps margin         not logged    23                  23
Total                                                                             2,243
=============================================== ============= =================== =================

The route stage also took out four of the tree stage's cells. Its log stops at 8,192 bytes after the global
route, so its repair lines are missing. Why the tree stage's log counts fewer cells than it added was not found.

Classes
-------

Two figures give the worst hold slack of a class at FF without its cells, in the mode that asked for them.
"Less delays" is the reported slack on the extracted wires less the delays of the hold cells on the path. It
keeps each removed cell's wire and load, and it reads too low where a cell drove a long wire that its driver
would then drive. "Removed" times the netlist in memory with every hold cell taken out, on placement estimates
for the data and the clock wires, at the worst path into each endpoint. Where two classes share endpoints (the
bus registers), that figure is the worse class's.

=================================== ======= ======= ======= ======== ======== ===================================
Class                               Cells   µm²     Paths   Less     Removed  Cause
                                                            delays
=================================== ======= ======= ======= ======== ======== ===================================
Inner-edge inputs (line, ctl, cnt)  1,218   88.79   306     −20.3    −22.5    Early input delay of 0 ps from the
                                                                              mean register, with clock derate
``bus_ready``                       121     8.82    54      −122.4   −89.3    Early input delay of 0 ps at the
                                                                              pipe clock pin
Register to register, one tree      22      1.60    22      +26.8    −62.9    None on the extracted wires
Scan links, fabric tree             453     33.02   445     −10.6    −8.8     Links between FIFO entries on
                                                                              different clock gates
Scan links, pipe tree               378     27.56   367     −19.7    −17.8    The scan stage's 15 ps margin
Chain heads, pipe tree              8       0.79    2       −85.7    −54.7    The 60 ps early ``scan_in`` of
                                                                              ``flow.sdc``
Chain heads, fabric tree            4       0.29    2       −5.5     −1.8     Early input delay of 0 ps from the
                                                                              mean register
Tree crossings timed in shift       35      2.55    15      −29.8    −10.9    The pipe tree clocks 50 to 62 ps
                                                                              after the fabric launch in shift
``scan_en``                         3       0.22    2       −4.5     +6.2     ``flow.sdc`` alone frees the scan
                                                                              enable
Synchronizer stage                  1       0.07    1       +5.4     +11.9    The scan stage's 15 ps margin
Total                               2,243   163.72
=================================== ======= ======= ======= ======== ======== ===================================

The two readings agree within 4 ps on the inner-edge inputs, the scan links and the fabric chain heads, which
hold 92% of the cells. They part on the classes whose cells drive long wires (``bus_ready``, the pipe chain
heads) and where the clock's placement estimate differs from its extraction (the crossings in shift). The
register-to-register endpoints are the bus registers, whose worst path without any cell comes from
``bus_ready``.

No cell serves a scan link between the two trees. The chains keep to their trees, so a lockup latch would
remove nothing.

Functional classes
~~~~~~~~~~~~~~~~~~

The inner-edge inputs hold more than half of the cells, four on each line bit. Their early input delay of 0 ps
counts from the clock of the register nearest the mean (``g_entry[1].value[105]``, 134.6 ps early at FF), while
the receive input registers clock at about 152 ps late. About 14 ps of that 17.5 ps gap is the ±5% derate on
two clock paths that share only the port, for which a reference pin earns no pessimism credit. With 8 ps of
uncertainty and 7 ps of hold time, the input buffer's 12 to 14 ps is not enough::

     0.0  134.6 v input external delay
    12.0  147.5 v hold4179/Y (BUFx2_ASAP7_75t_R)
    ...
     6.8  152.1 ^ u_rx/fifo_data[267]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  160.1   clock uncertainty
     7.0  167.1   library hold time
          26.0   slack (MET)

The median path lacks 12.6 ps, so about 690 cells would give the 10 ps margin, against the 1,218 that the tree
stage added. The excess is there before routing. On the tree stage's own output (``stage/5_2_repair.odb``) a
one-corner FF session on placement estimates already reads +25.5 ps on this path, against the 10 ps margin that
the repair aimed at. The repair read the slow and fast corners in one session, which was not repeated here.
With several corners in one session, OpenSTA is known to give a clock the slow corner's latency at the fast
one in places, so that the repair answers misses that a one-corner reading does not show. That is the likely
cause of the excess, and a hold repair in a session of the fast corner alone would test it.

The cause of the class lies in the
budget, because the top's line registers change their outputs no earlier than their clock-to-output time (the
kit's scan flop takes 26.8 to 30 ps from clock to QN at FF on this partition's own links). An early input delay
that the specification gave from that time would remove the class. At 20 ps, two paths would still fail without
a cell. At 27 ps none would, and 26 paths would fall short of the 10 ps margin. The top would then have to hold
that time on its line outputs, which its own timing of the partition's view checks.

``bus_ready`` has no early delay at the pipe clock pin, while its registers (``u_out/bus_data`` and the output
flags) clock 126.8 to 154.0 ps after that pin at FF. Chains of eight to ten cells on the ready net's fanout close
the gap. The interface lets ``pipeN_bus_ready`` change no earlier than the rising edge of ``pipeN_clk_out``, and
the forwarded clock leaves the partition's pin 145.5 ps after the pipe clock pin at FF on R12's extracted wires.
Counted from that edge, the worst path would read +23.1 ps with no cell. doc/interface.rst keeps the hold bound
of ``bus_ready`` at the pipe clock pin, so this needs a change to that rule, not to the flow. The top's SDC
already times the port against ``pipeN_clk_out`` as well.

The 22 cells between registers of one tree sit in ``u_out``, on the hold loops of the bus registers and on the
skid register's path into them. Every path through them has +26.8 ps or more without them on the extracted
wires, so they have no cause left to fix. Each of their paths passes one or two gates (``AO31``, ``AND3``,
``NAND2``), and no cell in the partition serves a functional path between two registers with no gate between
them. The only such path with a cell is the reset synchronizer in shift, below.

Scan classes
~~~~~~~~~~~~

Of the 445 links on the fabric tree with a cell, 349 (356 cells) join the same bit of two neighbouring FIFO
entries (``g_entry[k]`` to ``g_entry[k+1]``), and each entry has its own clock gate. Their median skew is
14.2 ps, and they are 107 of the 108 links that fail without a cell. Links inside one entry have 8.8 ps and none
fails::

     0.6  123.6 ^ g_line[0].u_fifo/g_lane[1].g_entry[0].value[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.4  153.3 ^ g_line[0].u_fifo/g_lane[1].g_entry[1].value[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -4.2  157.1   clock reconvergence pessimism

The placement lays the entries out bit by bit, so the shortest link runs across entries, and the reorder's
1 µm for each picosecond of shortfall does not outweigh it. A chain order that finishes one gated entry before it
steps to the next, in falling order of the gate branches' arrival, would cross the 48 gates at most 48 times.

A link on the pipe tree with no wire and no skew has about 13 ps of hold slack at FF (27 to 30 ps from clock to
QN, less 8 ps of uncertainty and 5 to 9 ps of hold time). The scan stage repairs to 15 ps, so 291 of the 367
links got a cell although they have 10 ps or more without it, and 11 fail. The stage takes 15 ps because routing
took about 7 ps off the paths from ``scan_in`` into the pipe-tree chain heads. A margin given to those two
heads alone would leave about 85 cells here for a 10 ps margin, in place of 378 (an estimate at 12.3 ps a cell).

The pipe-tree chain heads (``scan_in[3]`` and ``scan_in[4]``) take four cells each and still read −23.0 ps in
``flow.sdc``, the flow's worst hold on R12, which the ECO could not repair. In the sign-off mode they read
+34.3 ps with the cells, and −28.3 ps (less delays) or +1.5 ps (removed) without them. ``flow.sdc`` sets
``scan_in`` 60 ps ahead of the pipe tree's mean, while in shift the pipe tree arrives at 157.1 ps on average
(144.1 to 172.6 ps) against the fabric's 136.2 ps, which is about 21 ps late and 36 ps at most. An early
delay from those figures would model the heads as shift times them. The fabric chain heads lack 5.5 ps in the
functional modes and have +12.4 ps in shift.

The 35 cells on tree crossings serve the first stages of the write-pointer synchronizers of the three FIFOs, the
link request and the counters' copy request. The functional modes drop their hold check. In shift both trees
run on ``scan_clk``. The pipe tree, fed through the test mux from a fabric leaf that drives clock gates,
clocks them 50 to 62 ps after the ungated fabric launch (123.9 ps early against 185.4 ps late on
``u_order_fifo``), and the worst path fails by 29.8 ps (less delays) or 10.9 ps (removed) without its cells.
The kit's scan flop has a hold check on D that does not depend on SE, so the check stays in shift and stands
for the capture cycle. Bringing the pipe tree's test-mode arrival to the fabric mean, from a point of the fabric tree
between its root (40 ps early, flow/cts_pipe.tcl) and the gated leaf, would cut this class and the pipe chain
heads' need together.

The three ``scan_en`` cells serve only ``flow.sdc``, because every sign-off mode holds the scan enable
constant. The one synchronizer cell (``u_fab_reset.u_first`` to ``u_second``) lies within the scan stage's
15 ps margin.

Not read
--------

- The tree stage's two-corner repair session was not repeated, because this reading kept to one corner a
  session. The extra cells on the inner-edge inputs are inferred from one-corner readings of
  ``stage/5_1_tree.odb`` (−21.5 ps without cells) and ``stage/5_2_repair.odb`` (+25.5 ps with them).
- No slack without cells comes from a routed database. The two readings above bound it, and they part by up to
  33 ps on the classes named there.
- ``scan_shift.sdc`` as written leaves the 4,256 registers behind the 48 clock gates without a rising clock,
  because OpenSTA drops the kit gate's only rising arc once its test enable is held at 1, as
  doc/integration.rst records. The scan stage's repair therefore never saw their links. Shift was read a second
  time with the gates' test enables freed and the constant moved to every other load of ``scan_en``. The shift
  figures of gated registers come from that reading, and both shift readings give the same slack for the
  1,818 cells that the first one times.
- The setup cost of removing any class, the TT and SS corners and the top's side of the budgets (its line
  registers' clock-to-output and wires at FF) were not read. No capture mode exists to time the crossings of the
  shift class.
- The cell counts that a fix would leave are estimates from the slacks without cells, not from a repair.
- ``signoff`` was not run for this reading.
