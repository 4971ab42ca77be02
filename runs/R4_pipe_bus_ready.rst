R4: the partition's bus_ready timed from its pin
================================================

The top's hold miss on ``pipeN_bus_ready`` (−54.2 ps at FF on run T7) came from the partition's own
constraint. The partition timed ``bus_ready`` against the mean clock arrival of its registers, so its early
edge sat about 140 ps after the pin at FF, while the top's budget starts at the pin and lets the input change
right there. The routed partition of run R3 therefore asked for the input 60.2 ps after its pin at FF and
317.3 ps before it at SS, a window that no buffer chain at the top meets at both corners. In the old input path a
hold buffer and a ``BUFx2`` fed an ``INVx8`` with 89 loads, and the path took 514 ps at SS.

The full and reduced rate SDCs now give ``bus_ready`` 530 ps (630 ps) late and 0 ps early from the clock pin,
and signoff/mmf_pipe.toml times the port against the pin. The partition was placed and routed again with
``make route-pipe`` in a build folder of its own (commit b4cd8af), which also placed it again after the
fence-join refactor fbaf345.

================================================ ================ ================
Figure (routed, extracted)                       R3               R4
================================================ ================ ================
``bus_ready`` setup before the pin, SS (rise)    317.3 ps         350.6 ps
``bus_ready`` setup before the pin, SS (fall)    278.2 ps         386.1 ps
``bus_ready`` hold after the pin, FF (rise)      60.2 ps          −32.0 ps
``bus_ready`` hold after the pin, FF (fall)      76.0 ps          −33.8 ps
Setup, full rate, SS (flow report)               +0.2 ps          −0.9 ps
Hold, full rate, FF (flow report)                +4.9 ps          +2.9 ps
Hold buffers after the tree                      5,496            5,627
================================================ ================ ================

The top now needs ``bus_ready`` from its port to the pin within about 84 ps more than the clock from its port
(SS), and nothing at FF. The −0.9 ps is ``bus_data[15]``, an output register 1.8 ps later than the tree's mean,
and is left to the partition's new ECO stage (flow/eco_pipe.tcl). The LEF pins are unchanged.

Hold buffers
------------

Before hold repair, 4,257 scan inputs (``SI``) have less than the 8 ps hold margin, against 256
``u_rx/fifo_data`` and 256 ``u_out/bus_data`` inputs (the latter now from ``bus_ready``). The chains are stitched
by location after placement, so a link often runs from an earlier-clocked flop to a later-clocked one. Most of
the partition's 5,627 hold buffers, and its 72% utilization against 58%, follow from that. Stitching again after
the tree, in falling order of clock arrival, should remove most of them; it has not been tried.

Scan chain end
--------------

The floorplan check found that R4's placement ends a chain on ``u_drained_sync.stage[0][0]``, a
synchronizer's first stage::

    check_floorplan: mmf_pipe chain_end  FAIL  30 synchronizer first stages among the scan flops, 1 at a chain end

The stitcher took a first stage only by a flop of the other tree on its D pin, and the drained level reaches
its synchronizer through logic. flow/scan_stitch.py now also takes an mmf_sync's first stage by name and follows
buffers. Restitched from R4's global placement, the chains pass (30 first stages, none at a chain end), but R4
itself was not placed again.

Output budget
-------------

After the partition's ECO (three cells resized, one hold buffer, 13 nets routed again, 0 violations) the flow
report read −12.4 ps on ``bus_data[21]``, against −0.9 ps before. The path had not changed (396.9 ps from the
clock pin to the bus pin), but ``at_mean_arrival`` now picked a register 16.2 ps earlier as its reference
(224.5 ps against 240.7 ps at SS). The bus outputs are now timed from the clock pin (570 ps and 670 ps), which
gives the plan's 400 ps directly; ``signoff run --only sdc`` passes the new constraints (31 of 31).

Sign-off timing
---------------

``signoff run signoff/mmf_pipe.toml --only slack,clocks,electrical`` on R4 with its ECO, under the pin-timed
outer edge, gave setup +3.1 ps and hold +2.9 ps in every mode (slack and clocks pass), and failed electrical
with 65 slew violations at SS (worst 445 ps on ``g_line[0].u_fifo/place1338/A``). R3 had none. The partition's
ECO stage now repairs slew and capacitance before timing, as the top's does.

R5: the partition built again
-----------------------------

``make route-pipe`` at commit 40b1e54 (the fixed stitcher, the pin-timed outer edge and the ECO's slew repair)
placed and routed the partition again. Its ECO found 9 slew violations (19 buffers in 13 nets), added 6 hold
buffers and routed 57 nets again with no violation. The flow report then reads hold +4.3 ps, and setup
−23.4 ps on one path in full rate: from the pipe reset synchronizer ``u_pipe_reset.u_second`` through the gate
that drops ``bus_valid`` in pipe reset, 423.4 ps from the clock pin against 400 ps. The synchronizer is not
placed at the outer edge, and the ECO's buffering of its net failed (``RSZ-0075 makeBufferedNet failed for
driver u_pipe_reset.u_second/QN``). ``signoff`` has not run on R5.
