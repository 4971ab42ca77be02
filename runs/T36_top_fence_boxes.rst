T36: fence membership by box, and the allocator's clock slew
=============================================================

``make signoff`` on commit 009afe3, T35's flow, failed the top's ``clocks`` check on an item that signoff/pending
did not list, in every mode::

    mmf_top:clocks:slew/full_rate/TT: 63.501 ps (at most 60), u_allocator/pg_mirror[1][0]$_DFF_P_/CLK; 10 of 16641 pins over

The cause was in ``join_fences`` (flow/fences.tcl), which puts each new cell of the tree and repair stages into
the first fence whose bounding box holds it. The pass-through's fence has two boxes, at 103.5 to 142.2 um and
181.7 to 220.4 um across, both at 212.8 to 220.5 um in height, and their bounding box spans the allocator's
fence between them. Every tree buffer and repair cell that landed in that band of the allocator joined the
pass-through, and legalisation then moved it into one of the pass-through's boxes. On the rebuilt tree stage of
T35's flow, a probe that times every register clock pin at TT read the allocator's leaves::

    leaf net                                        driver moved to        estimated slew   driver to sink centroid
    clknet_leaf_128_clknet_clkbuf_tap_2_east_regs   164.3,219.9 to 191.0,213.0 um    46.4 ps       32.3 um
    clknet_leaf_130_clknet_clkbuf_tap_2_east_regs   173.5,219.8 to 192.5,214.9 um    38.9 ps       23.8 um

Both drivers had joined ``u_passthrough``, and the 20 allocator registers of each were 20 to 32 um away. The
routed, extracted wires of that flow then read 63.5 ps at TT in ``make signoff``.

A new cell now joins the fence of a box that holds it, and only a cell that lies in no box falls back to a
bounding box (commit 43a7b20). The fallback is needed: without it, a repair buffer over an SRAM in the notch of
an adapter's L-shaped fence was left outside every fence, and legalisation failed on it::

    [INFO DPL-0035]  u_crossbar/wire25304
    [ERROR DPL-0036] Detailed placement failed.

The partition has no fences (its placement log reads ``fences: 0 new cells joined a fence``), so its stages are
R18's. T36 is the top flow from placement on commit 43a7b20 with those views.

Results
-------

==================================================== ================================ ================================
Figure                                               T35                              T36
==================================================== ================================ ================================
Placement, ideal clocks                              −117.5 ps, TNS −949 ps           −117.5 ps, TNS −950 ps
Tree stage after hold repair                         −50.0 ps, 4,354 hold buffers     −4.3 ps, 4,245 hold buffers
Global route overflow                                0                                0
Global routes after the balance                      −114.1 ps                        −51.6 ps
Partitions' registers on global routes               570.5 to 586.7 ps                564.6 to 579.4 ps
Detailed route, route stage                          0 violations, 3,762 s            0 violations, 3,379 s
Extracted route, before the ECO                      −131.4 ps, hold −12.4 ps         −108.8 ps, hold −14.8 ps
ECO repair (estimated new nets)                      −7.6 ps, 400 hold buffers        −4.0 ps, 487 hold buffers
ECO full route                                       0 violations, 5,066 s            0 violations, 3,101 s
Final flow report, setup at SS                       not written                      −51.5 ps, TNS −1,311.8 ps
Final flow report, hold at FF                        not written                      +4.3 ps (scan shift +3.4 ps)
Top registers' fabric insertion, SS (flow report)    not written                      526.3 to 576.9 ps, skew 50.6 ps
Register clock pin slew at TT                        46.4 ps, tree stage estimate     40.4 ps on the final wires
``signoff`` clocks, slew at TT                       63.5 ps, 10 of 16,641 pins over  40.4 ps, 0 pins over (pass)
``signoff`` clocks, port registers from the mean     not recorded                     at most 24.6 ps of 50 (pass)
==================================================== ================================ ================================

``signoff run signoff/mmf_top.toml --only clocks,slack,electrical`` from a clean checkout of commit 43a7b20
on T36's database::

    OPEN  slack        61 of 63 items passed, 2533 s
            fail setup/full_rate/SS: -0.051511 ns (at least 0), u_session/header_high[41]$_DFF_P_/QN to
            u_crossbar/line_data[169]$_DFF_P_/D; 74 of 37521 endpoints miss, by 1.305 ns in all
    OPEN  electrical   16 of 19 items passed, 2531 s
            fail slew/full_rate/SS: 6 pins over; worst g_source[3].u_adapter/_09627_/B 0.3356 ns (at most 0.32)

``signoff run signoff/mmf_top.toml --only clocks`` from a clean checkout of commit a4d2424 (the flow of
43a7b20, with documents and pending rows only added) on the same database, to its verdict in all three modes::

    PASS  clocks       15 of 15 items passed, 10148 s
      tree/full_rate: 16674 clock pins
      slew/full_rate/TT: 40.416 ps (at most 60), g_source[2].u_adapter/rpp[7][0]$_SDFFE_PP0P_/CLK; 0 of 16641 pins over
      port_skew/full_rate/SS/fab_clk: 0.018912 ns (at most 0.05), g_source[1].u_adapter/g_port[0].data_q[126]$_DFF_P_/CLK at 0.5275, mean 0.5464; 0 of 1961 port registers over
      port_skew/full_rate/FF/fab_clk: 0.02462 ns (at most 0.05), g_source[3].u_adapter/g_port[1].keep_q[8]$_DFF_P_/CLK at 0.372, mean 0.3474; 0 of 1961 port registers over
      port_skew/scan_shift/SS/scan_clk: 0.018912 ns (at most 0.5), ...; 0 of 1970 port registers over

Every mode gives the same tree, slew and ``fab_clk`` port figures (``reduced_rate`` times the same fabric
tree), and ``scan_shift`` counts 1,970 port registers on ``scan_clk`` against 500 ps. The worst register clock
pin, 40.4 ps, is driven by ``clkbuf_leaf_20_clknet_clkbuf_tap_1_west_regs`` (20 sinks), and the allocator's
registers are no longer among the 60 worst pins. The port registers sit at most 24.6 ps (FF) from the mean
arrival, which is 546.4 ps at SS, 419.2 ps at TT and 347.4 ps at FF. No pending row covers ``clocks``.

The same timing run, and the probe, read 58.0 to 85.1 ps at the eight partitions' ``fab_clk`` pins, each fed by
one ``BUFx12`` at the mouth of its channel about 50 um away. The clock check counts the 16,641 register sinks
and not these macro pins, and the partition's view gives a single pin-to-register latency whatever the slew
at its pin, so this slew reaches only flat timing. It was the same on T35, and is listed as open in the
README.

Setup is met everywhere but on the session template's path to the crossbar lines, as on T34c, and hold
passes in every mode at FF.

Not run on T36: the rest of ``signoff`` (routing, IR drop, DRC, LVS, the function checks and the record), the clock
table, flat timing and the other scripts of ``make signoff``. The partition was not built again for this run.
