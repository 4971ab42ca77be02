T7e: the timing ECO on the T7 route
===================================

The ECO stage repairs the routed top from its extracted wires and routes the touched nets again
(flow/eco_top.tcl, with the steps it shares with the partition in flow/eco.tcl). It was run six times on
T7's route. None reached the end of its detailed route before this record was written.

========== ============================================ =====================================================
Run        What happened                                Change that followed
========== ============================================ =====================================================
v3         ``DPL-0016 cannot place instance             The stage drops the placement fences, and locks every
           g_source[0].u_sram_even.u_macro``: the        unchanged cell around detailed placement
           adapters' fence groups were full
v4         Hold repair stalled at −20.97 ps on          ``bus_ready`` left out of hold repair (later
           ``u_pipe7/bus_ready`` and added a buffer     withdrawn, once the R4 partition opened the window)
           every few seconds (2,315 and counting)
v5         Hold repair stalled at −17.38 ps on a scan   Hold repair bounded to 1,000 iterations and 5% buffers
           input of ``u_crossbar/line_data[1247]``
v7         The partition's ECO, on the same script,     Extraction moved to a session of its own
           found 918,575 violations in its detailed     (flow/extract.tcl): the in-session extraction drops
           route's first round and crashed              the router's patches from the wires in memory
v8         Repairs finished with the R4 partition's     Incremental global route bounded to ten rounds
           views; the incremental global route of the
           repairs ran over an hour in maze rounds
========== ============================================ =====================================================

Figures of v8 (the T7 route with the R4 partition's views, commit 85058e4's stage):

========================================= ===================================================
Step                                      Result
========================================= ===================================================
Extracted, before repair                  setup −283.8 ps (TNS −126.6 ns), hold −37.6 ps (TNS −10.7 ns)
Design repair (slew 30% under the limit)  1,632 slew and 5 capacitance violations found; 7,961 buffers in
                                          7,083 nets, 421 cells resized (69 s)
Setup repair                              −0.001 ps with estimated wires on the new nets; 238 cells
                                          resized (234 s)
Hold repair                               2,838 buffers; −17.4 ps left (TNS −64.6 ps) on a crossbar scan
                                          input (79 s)
========================================= ===================================================

After design repair, ``scan_mode`` still read 595 ps of slew at its port, and the partitions' scan outputs
about 600 ps at the first top buffer: their ``BUFx2`` output buffers are too weak for the top's wires.
The repaired figures rest on estimated wires for every new net, which read about half the extracted slew on
the kit's lower layers, so they are not a result until the stage has routed them and the top is extracted
again.
