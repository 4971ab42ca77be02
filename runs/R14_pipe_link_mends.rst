R14: partition with the link, drained, error-beat and mux mends and shift timing behind the clock gates
=======================================================================================================

R14 is the partition rebuilt from synthesis on the RTL of commit b524ddb and the scan-shift constraints of
commit 31c36ca, with the flow unchanged. Four RTL mends reach the partition. The receive side closes the link
while it sees the pipe reset (``ctl_pipe_reset``), so a pipe held in reset with its clocks stopped no longer
stalls the sources. ``ctl_drained`` is a fabric register of the synchronized drained flag, the link-open state
and not ``ctl_pipe_reset``. The error beat of a packet that ended early counts no bytes in the truncation cut.
The clock mux resets only its select flop, and its enable chains hand over as in a rate switch.

The scan-shift mode used to hold ``scan_en`` at 1 on the port, which made OpenSTA drop the clock gates' rising
CLK to GCLK arc, so the 4,256 registers behind gates went untimed in shift. The mode now holds each scan flop's
SE pin instead, so those registers' scan links are timed, and the scan-stage hold repair sees them::

    [INFO RSZ-0046] Found 1030 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1043 hold buffers.

The same stage inserted 393 buffers on R12. The flow ran from synthesis to the views in 32 min 44 s on its own
thread counts. A first run of the flow on the earlier RTL with the new constraints (same day, not kept) showed
the shift timing alone: its scan-stage repair went from −10.6 ps to +13.4 ps.

========================================== ======================= =======================
Figure                                     R12                     R14
========================================== ======================= =======================
Scan-shift hold buffers                    393                     1,043
Registers on ``scan_clk`` in shift (flow)  not counted             6,714
Detailed-route violations, final           0                       0
Cell area of the final database            4,732 µm²               4,810 µm² (58.6% of the core)
Setup at SS, flow report                   +10.7 ps                +15.8 ps (full rate), +28.5 ps (reduced)
Hold at FF, flow report                    +6.5 ps                 +8.7 ps, +0.2 ps in scan shift
``signoff`` setup, worst mode              +10.7 ps                +11.1 ps
``signoff`` hold, worst mode               pass                    +0.18 ps
Static IR drop                             0.23% VDD, 0.22% VSS    0.20% VDD, 0.18% VSS
Pipe clock insertion, skew (SS)            200.8 to 231.1, 30.3    201.4 to 234.8, 33.5 ps
Fabric clock insertion (SS)                217.3 to 245.3 ps       227.4 to 258.0 ps
========================================== ======================= =======================

``signoff run --record`` from a clean checkout of commit f21cd79 gave SIGNOFF PASS with 26 checks passing (its
figures are in runs/signoff.csv). Before it, a first run on the working tree passed 26 checks and failed two. The crossings check found the
pipe-tree scan chains ending in ``u_order_fifo`` and ``u_out`` on this placement, where the entry for chain ends
named ``u_aligner``; the entry now names the new registers and the check passes (12 of 12). The record check
failed because runs/signoff.csv held R12's figures (wire length, power, exceptions, a bench figure). The cell
area exceeds the 58% that the figure of the final cells had on R12 by 0.6 points because of the shift hold
buffers. block-stats judges the partition's final cells against 58%, so that target now fails (58.6%).

The shift hold repair works to a 15 ps margin, which the flow keeps because routing takes up to that much off
some paths. The worst scan-shift hold after the route is +0.2 ps at FF, on the D pin of
``u_order_fifo/u_write_sync.stage[0][1]`` from the write-pointer register ``u_write_sync.d[1]``: a crossing in the
functional modes, where it has no hold check, that shift puts on ``scan_clk`` at both ends (137.1 ps of clock
at the launch, 196.0 ps at the capture), with two of the shift repair's hold buffers on it. Before that repair
only 6 endpoints miss at 0 ps (all D pins, none a scan input), so most of the 1,043 buffers buy margin, not
slack. Of the 1,043 buffers (the cells that are in the tree stage's database and not in the stage before the
shift repair), 846 sit in chains that end on a scan input and most of the rest on D paths into logic. The chain
order (``scan_reorder::run 8`` in flow/cts_pipe.tcl) aims each link at the functional repair's 8 ps plus 4 ps,
while the shift repair asks for 15 ps, so every link that the order leaves between 12 and 15 ps takes a buffer.
Ordering the chains for the shift repair's margin, or keeping that margin for the paths that lose it in routing,
are the fixes to try; neither is made yet.

``make scan-sim-pipe`` and ``make rate-switch-sim-pipe`` on R14's netlist: SCAN SHIFT PASS and RATE SWITCH PASS.
The hold-cell census of runs/R12_hold_classes.rst was not repeated.

Two trials after R14
--------------------

Both ran from synthesis in scratch folders on the commit after R14's record (053812a) with uncommitted flow
changes, and neither went through ``signoff``.

R15 orders the chains for the shift repair's margin (``scan_reorder::run 15`` in flow/cts_pipe.tcl). R16 adds a
core sized for 57.8% of final cells grown by 18.1% from the scan netlist (``growth 1.181``, ``utilization 0.578``
in flow/floorplan_pipe.tcl), 87.858 × 94.230 µm of core, about 8,477 µm² of die.

========================================== ================ ================ ================
Figure (flow reports)                      R14              R15              R16
========================================== ================ ================ ================
Core                                       8,214.5 µm²      8,214.5 µm²      8,278.9 µm²
Tree-stage hold buffers                    1,183            1,122            703
Shift hold buffers                         1,043            726              667
Final cells, share of the core             4,810 µm², 58.6% 4,781 µm², 58.2% 4,746 µm², 57.3%
Setup at SS, worst mode                    +15.8 ps         +14.5 ps         +6.5 ps
Hold at FF, functional                     +8.7 ps          +6.3 ps          +5.6 ps
Hold at FF, scan shift                     +0.2 ps          +1.3 ps          −6.5 ps
========================================== ================ ================ ================

Ordering for the shift margin takes 317 buffers off, but not enough for 58% in R14's core. R16 meets 58% with
room to spare, and loses shift hold on the route: its worst path is the scan input ``scan_in[3]`` into the chain
head ``u_out/bus_data[37]`` on the pipe tree (−6.5 ps, three hold buffers on it, 123.7 ps of clock at the launch
and 185.7 ps at the capture), the chain-head loss that the 15 ps margin was set for. The partition's ECO stage
repairs hold only in the functional modes, so nothing mends it after the route. A shift hold repair in the ECO
stage on the extracted wires, with R16's two changes, is the next run to make; R14 stays the partition of record.
