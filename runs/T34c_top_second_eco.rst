T34b and T34c: a second setup ECO on the extracted ECO route
============================================================

T34's ECO repaired setup to −14.1 ps with its new nets timed on estimated wires, and the final extraction read
−58.4 ps. Both runs tried a second round on T34's ECO database (RTL of commit 021161c, R18's views),
in a build folder of their own, from that database's own extraction: ``repair_design`` with 10% margins,
``repair_timing -setup`` with a 15 ps margin and the same skipped moves as the first ECO, and a bounded hold
repair. The scripts stayed outside the repository, because neither run gained enough to join the flow.

Both repairs made the same changes: 2 slew repairs, 75 resized cells, 2 clones and 38 hold buffers, with the
worst slack read at −5.8 ps and hold at +5.0 ps on estimated new nets.

T34b legalised the changes and routed only the 244 nets of changed cells incrementally. The detailed router
restarted twice on a pin without an access point (DRT-1231), and then stood at 1,879 violations from its fifth
round to its 64th (922 shorts, 613 end-of-line keep-outs), all on the new nets and their neighbours. The
final report read −48.5 ps over a layout with shorts, so the result was discarded.

T34c kept the guides of the first ECO, routed the changed nets globally, took the wires off every data net
(98,603) and kept those of the 4,327 clock nets that reach no changed cell, and routed in detail on the
guides. It reached 0 violations in 5,744 s on six threads beside another route.

=========================================== ================================ ================================
Figure                                      T34                              T34c
=========================================== ================================ ================================
Repair, estimated new nets                  −14.1 ps                         −5.8 ps
Final setup at SS (flow report)             −58.4 ps, TNS −521.9 ps          −50.3 ps, TNS −309.9 ps
Top registers, fabric clock at SS           519.6 to 568.5 ps                519.1 to 569.9 ps
=========================================== ================================ ================================

The resizing removed the ``ctl_rate_now`` path, but the session template's path to the crossbar lines came
back at −50.3 ps, against −53.1 ps before::

    u_session/header_low[3] (SDFHx2, at the session SRAM)          launch clock 568.1
      INVx4, BUFx5, BUFx16f, BUFx12f, BUFx2 up the spine          arrival at the crossbar 986.5
      NAND2, OA211, INVx1 (132 ps slew), OA21x2 (5 loads, 117.7 ps)
      BUFx3, BUFx12f (8 loads), AO32, AO221
    u_crossbar/line_data[1923]/D                                   1519.0, required 1468.7, -50.3 ps

Repair could not buffer the OA21's fan-out (RSZ-0075 on ``u_crossbar/_15490_``), and its estimate of the
rebuilt nets was again about 45 ps too kind. The other misses are ``src3_tvalid`` into adapter 3's
``packet_event`` (−26.7 ps) and an adapter's data clock gate enable (−12.8 ps).

So a second ECO round costs about 100 minutes and does not close the top: the template registers sit beside
the session SRAM in the south band, about 250 um from the crossbar lines that they feed, and the next change
must shorten that path (place the template registers between the SRAM and the crossbar, or present the
template a cycle earlier). Signoff was not run on T34b or T34c.
