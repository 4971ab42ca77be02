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
