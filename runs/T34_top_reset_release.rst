T33b and T34: the ECO with the clock wires kept, and one reset release flop per unit
====================================================================================

T33b
----

T33b is T33's ECO stage again, at commit 76d2325, which keeps every clock net's wires in the ECO's full route
(T33's database otherwise, RTL e01d397, R18's views). Before it ran, a probe on R18's routed partition took
the wires off every data net, kept those of the 973 clock nets, and ran the global route and one round of
detailed routing: one clock net changed (496 to 503 um of wire), so the router does keep the wires it is
given.

The ECO's repair reached −34.5 ps on estimated new nets, as on T33, and the full route ended with 0
violations in 3,688 s. The final flow report read −141.0 ps at SS (TNS −42,006 ps) and −0.7 ps at FF, so
keeping the clock wires made no difference to setup. The report's register summary read 335.6 to 582.4 ps
for the fabric clock, the figure that T33's record had taken for a clock spread. Timed again with the macros
left out of the summary (flow/report_pipe.tcl since commit 002b2b8), the top's registers span 528.3 to about
600 ps: the 335.6 ps was a partition's ``fab_clk`` pin, which takes the clock earlier by the partition's own
insertion.

The final slack is lost on the reset synchronizer's fan-out::

    Startpoint: u_reset_sync.u_second
    Endpoint: g_source[0].u_adapter/copy_valid$_SDFFE_PP0P_
                          587.1  587.1   clock network delay (propagated)
       ... 14 buffers from the south band to adapter 0 ...
                               1615.5   data arrival time
                          500.6 1500.6   clock network delay (propagated)
                                -141.0   slack (VIOLATED)

``signoff run`` from a clean checkout of commit 5734445 with ``top_build`` on T33b:

=============== ========================================================================================
Check           Result on T33b
=============== ========================================================================================
passed          lock, size, design, structure, equiv, bench (30 of 30), coverage, crossings, gatesim,
                placement, power, grid, mutants, corners, macros
slack           setup −141.0 ps at SS (780 of 37,495 endpoints, the reset synchronizer to the adapters),
                ``src2_tready`` −97.7 ps through the reset gate, hold −2.6 ps at FF (10 endpoints, source
                data inputs to the adapters' port registers)
electrical      5 pins over the slew limit at SS, worst 488.3 ps in adapter 3 (``_11489_/B1``), 2 at TT
lvs             8 of 102,483 nets open, each a clock leaf net whose kept wire no longer reaches a register
                that the ECO resized or moved
rtl             fails only because its pending row lists nothing that fails: the checkout's RTL is the
                netlist's
=============== ========================================================================================

IR drop failed at 3.21% on VSS and 2.61% on VDD, DRC reported 8 M6.W.3 markers at the ends of double-width M6
trunk wires, and clocks, constrained, exceptions and sdc passed. The routing, goals, levels and faults checks
had not finished after 3.5 hours when this record was written, and their results are not recorded here.

The router takes a kept wire as complete and does not reach a pin that moved. Commit 021161c keeps the wires
of only those clock nets whose cells are all unchanged, and routes the rest with the data nets.

T34
---

T34 is the whole top flow from synthesis at commit 021161c: one reset release flop per unit (commit c452325,
``mmf_reset_tree``), the clock trunk at double spacing and default width (ade719e), and the ECO that reroutes
only the clock nets of changed cells (021161c), on R18's views.

The synchronizer's second stage now feeds nine release flops, one each for the register file, pass-through,
four adapters, allocator, session unit and crossbar, and each unit and its port gate take their own. On the
global routes no path starts at the reset flops any more. The worst ends there moved to the allocator
(``pg_valid`` to ``take_q``, −89.6 ps), whose launching leaf of the register file's east tap arrived at
617.0 ps after three pad buffers, against 531.8 ps at the capture.

=========================================== ================================ ================================
Figure                                      T33 (T33b for final)             T34
=========================================== ================================ ================================
Placement, ideal clocks                     −117.5 ps, TNS −973 ps           −117.5 ps, TNS −3,626 ps
                                                                             (adapters' ``rcell``, −76.0 ps)
Tree stage after hold repair                −56.8 ps                         −50.0 ps, 3,785 hold buffers
Global routes, worst 30 ends after balance  −74.4 ps, sum −831.8 ps          −89.6 ps, sum −1,302.5 ps
Global route overflow                       0                                1 (M2), before the balance
Detailed route, route stage                 0 violations                     0 violations after 31 rounds
Extracted route, before the ECO             −103.3 ps                        −113.8 ps
ECO setup repair (estimated new nets)       −34.5 ps                         −14.1 ps, 282 hold buffers
ECO full route                              0 violations, 3,688 s            0 violations, 3,376 s
Final setup at SS (flow report)             −141.0 ps, TNS −42,006 ps        −58.4 ps, TNS −521.9 ps
Final hold at FF, scan shift hold           −0.7 ps, −0.7 ps                 +0.4 ps, −0.4 ps
Top registers, fabric clock at SS           528.3 to about 600 ps            519.6 to 568.5 ps
=========================================== ================================ ================================

The worst final paths of T34 at SS::

    u_pipe4/ctl_rate_now -> u_regs (grant stop) -> u_allocator/pg_blocked[4]     -58.4 ps
    u_session/header_low[57] -> u_crossbar/line_data[313]                         -53.1 ps
    src3_tvalid -> g_source[3].u_adapter/packet_event                             -34.8 ps
    u_passthrough/out_data[279] -> tm_out_data[279]                               -32.2 ps
    g_source[3].u_adapter/p_queue[0] -> g_buffer[1].u_data_gate clock gate        -22.9 ps

The first starts at the partition's ``ctl_rate_now`` (373.7 ps from its ``fab_clk`` pin in R18's view), runs
to the register file in the south band, where the rate compare forms the grant stop's next state, and back
up the spine to the allocator's offer register. That compare wants a register of its own on
``ctl_rate_now``, which changes the stop's timing during a rate switch and needs the switch sequence checked
again. The session template reaches the crossbar lines over about 250 um of spine.

``signoff run --only slack,electrical,lvs`` from a clean checkout of commit 021161c with ``top_build`` on T34:

=============== ========================================================================================
Check           Result on T34
=============== ========================================================================================
lvs             pass (7 of 7): the clock nets of the resized registers were routed again
slack           setup −58.4 ps at SS over 39 of 37,505 endpoints (−573.8 ps in all), ``tm_out_data[279]``
                −11.4 ps; hold met in every mode at FF
electrical      2 pins at 333.3 ps against the 320 ps slew limit at SS in adapter 3, none at TT or FF
=============== ========================================================================================

The whole ``signoff run --record`` then ran on T34 from a clean checkout of commit a29e90c, which has the same
design files, and was stopped after 6,443 s, because with a new top route beside it the machine ran out of
memory. Checks that had finished:

=============== ========================================================================================
Check           Result on T34
=============== ========================================================================================
pass            lock, size, design, structure, equiv, bench (30/30), coverage, crossings, gatesim, rtl,
                lvs, mutants, placement, grid, power, parasitics, corners
drc             the deck passes on its 291 windows (the M6.W.3 markers of T33b are gone); the check fails
                only on the pending row that no longer applies, which is removed
ir              VSS passes; VDD 2.5147 % (17.6 mV) at ``clkbuf_sram_g_source_0__u_sram_even_u_macro``
slack           as above, −58.4 ps; ``tm_out_data[279]`` −11.4 ps
electrical      as above, 2 pins at 333.3 ps
not finished    routing, clocks, sdc, constrained, exceptions, levels, goals, faults, record
=============== ========================================================================================

The IR drop hot spots of T33b and T34 sit on rails beside or above an SRAM. The solver's current listing of
T33b shows no via between M2 and M3 on the VSS rail at y = 163.62 um over the lower SRAMs (its cells read
22.5 mV, the next rail up 8 mV), and none at x 100 to 126 um beside the upper SRAMs, where T34's VDD spot lies.
The grid gives no via to a rail inside the SRAM grid's 2 um halo, and the fences and taps place cells from
exactly 2 um out, so the first row of cells could sit on a rail fed from tens of micrometres away. The halo is
now 0.5 um (f22d860).

``make clock-table`` and ``make flat-timing`` (own scripts, extracted wires at both levels, R18):

========================================= ====================================================================
Figure                                    T34
========================================= ====================================================================
Fabric clock at SS                        487.5 to 597.2 ps, skew 109.7 ps against 100 ps (fail)
Top registers, SRAMs, partitions at SS    519.6 to 568.5, 487.5 to 502.5, 540.9 to 597.2 ps
Pipe trees at SS, both rates              199.9 to 234.9 ps, skew 34.8 ps (pass)
Flat setup at SS, full and reduced rate   −77.9 ps over 60 endpoints (``ctl_rate_now`` to the allocator),
                                          ``u_regs/addr_q[9]`` to ``u_pipe0/u_counters/cnt_ack`` −15.4 ps
Flat hold at FF, every mode               +2.3 ps
========================================= ====================================================================

The SRAMs' 50 ps clock lead alone takes the skew over 100 ps, so the lead is now 35 ps (f22d860). The
register file now registers ``ctl_rate_now`` before the compare (75ca5ba). Run T35 takes all three changes.
