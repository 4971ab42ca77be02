R11: partition on the outline of the RTL freeze
===============================================

The partition's core is now sized for its final cells rather than its scan netlist. The scan netlist holds
4,045 µm² of cells, and on R9 the clock trees, hold and slew repair grew that by 15.4% to 4,666 µm², which
filled 67% of the old 82 × 88 µm outline. R11 (commit ab75511) sizes the core so that those final cells fill
57% at the plan's aspect of 89 by 95.5, which gives a core of 87.37 × 93.96 µm and a partition of
88.45 × 95.04 µm (8,406 µm² against the 8,500 µm² goal)::

    floorplan: cell area 4044.8 um2, core 87.372 x 93.960 um

The flow ran to the hand-off views in 31 minutes. Timing and utilization met their targets:

=========================================== ====================== ======================
Figure                                      R10 (82 × 88 µm)       R11 (88.45 × 95.04 µm)
=========================================== ====================== ======================
Utilization of the final cells              67%                    57.0% (4,683 µm²)
Setup, every mode, SS (flow report)         +22.0 ps               +21.6 ps
Hold, functional modes, FF                  +5.9 ps                +6.3 ps
Hold, scan shift, FF                        ..                     +2.5 ps
Functional hold buffers after the tree      1,558                  1,576
Scan-shift hold buffers                     389                    414
Detailed-route violations after the ECO     0                      65
=========================================== ====================== ======================

The ECO found 67 slew violations against the flow constraints on the extracted wires and split one net,
``g_line[1].u_fifo/_02221_``, the FIFO write-data net of 91 loads that R8 had found. Its new net of about 45
loads did not route clean, and the ECO's detailed route stopped at 65 violations, 49 of them shorts on that
net::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO DRT-0199]   Number of violations = 65.

The partial ``signoff`` run on R11, stopped once the fix below was under way, showed two more faults:

- crossings: the pipe-tree chain that ends at ``scan_out[4]`` now ends on ``u_aligner.stage_data[181]``, which
  the entry for the chain ends did not name, and the tool reported the glitch-free mux's cross-coupled enables
  (``u_clock.u_slow_enable_second`` into ``u_clock.u_fast_enable_first``) as unlisted, with the rate select
  gated by them.
- slack: hold −0.25 ps at FF from ``scan_in[0]`` to a fabric-tree chain head's scan input, in both rate modes.

The fixes, taken to run R12: the tree stage splits every net of more than 32 loads before its slew repair, so
that the FIFO net is buffered before the route, and its hold repair keeps 10 ps of margin instead of 8, since
the route took 8.25 ps off the scan input path. The crossing entry for the chain ends now names the
aligner's and order unit's registers by pattern, and a synchroniser entry names the mux's enable chains, with
the rate select as their gate. Checks that did not run on R11 before it was stopped: drc, ir, gatesim,
mutants and the rest after coverage.
