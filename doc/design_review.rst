Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases
through it. A second review of the plan added cases C1 to C4, and a review of the floorplan on the outline of the RTL
freeze added cases F1 to F6. Each row gives the failing case, its severity, the
fix in the design, and the test or run that covers it. Bench runs are those of tb/mmf_top_tb.sv, named by their
plusargs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reading two 128-bit entries per pipe cycle moves the Gray read pointer two codes at once (0011 to 0110 at
       depth 8). The fabric synchronizer can capture 0111 and return false credits, so an unread entry is
       overwritten.
     - critical
     - Beats are paired into 256-bit entries, so each pointer moves at most one code per clock. Pointers count
       modulo 2 × ``FIFO_DEPTH`` in a cyclic Gray code.
     - Assertions in ``mmf_cdc_fifo``, live in every bench run, that each Gray pointer changes at most one bit
       per clock of its own domain and that each synchronized view moves forward by 0 to 2 codes. A synchronized
       view may move two codes in one cycle of the slower clock, which is safe because each code it passes was
       held for a whole source cycle. The unit bench forces a two-bit jump and expects the assertion to fire.
   * - R2
     - With 128-bit entries the credit loop and the wait for the other line's packet leave 64 to 75% of pipe
       cycles busy at depth 8, against 95%.
     - critical
     - Paired entries, a 2-bit credit return per fabric cycle, and the credit loop kept to about 9 fabric
       cycles, so depth 8 holds 5 entries in flight and 2 of a waiting half packet.
     - Bench run ``test=workload`` (``pipe_word_pct``)
   * - R3
     - Sequence numbers counted in the allocator and expected in the partition disagree after a reset of one
       domain alone, so the order unit waits for a number that never comes.
     - critical
     - No sequence numbers. The receive side records each packet's line in arrival order, and a reset of
       either side closes the link and clears both sides.
     - Bench runs ``test=fabric_reset`` and ``test=pipe_reset``, Murphi link model
   * - R4
     - A counter read that waits for a pipe held in reset, or with its clock stopped, never completes, and
       AHB-Lite has no time-out.
     - critical
     - Fabric-side copies of the counters are kept by a free-running handshake, and a read never waits on the
       pipe domain.
     - Bench run ``test=pipe_reset`` (counter reads with the pipe in reset and clocks stopped)
   * - R5
     - A 1,518-byte mirror copy truncated to 128 bytes crosses the FIFO whole and holds the pipe for about 97
       cycles for 5 words.
     - major
     - The receive side truncates, drops the tail and returns its credits at once.
     - Bench run ``test=mirror``
   * - R6
     - A CPU port sending at one beat in ten cycles holds its line and the pipe, so the generator's queue fills
       and its TREADY falls for every pipe.
     - major
     - Cut-through only for a packet that arrives without a gap. After a gap the packet waits until stored, or
       until its ring is full.
     - Bench run ``test=review`` (source 2 at one beat in ten beside source 0)
   * - R7
     - A template and lengths written at different times give a copy a new template with an old header length.
     - major
     - One staging register and one commit write row and table entry together. Validity is checked at the
       grant.
     - Bench run ``test=mirror`` (session rewritten every 200 cycles)
   * - R8
     - Rate bits reset with the fabric switch every pipe to the fast clock mid-packet, and a second rate write
       can end a switch early.
     - major
     - Select flops reset only with both resets asserted. The rate bit reads back the partition's rate. A
       rate write during a switch is ignored and flagged.
     - Bench runs ``test=review`` and ``test=rate``
   * - R9
     - The pipe bus outputs miss the top's 500 ps output budget by about 160 ps with a 420 ps tree in front of
       them.
     - major
     - Bus output registers at the partition's outer edge next to the mux, on a branch of at most 240 ps at SS.
     - Top timing in ``full_rate`` at SS on ``pipeN_bus_*``, ``make flat-timing``
   * - R10
     - With annotated delays every fast cycle shows a 497 ps low phase, so a pulse check on a delayed netlist
       fails every cycle.
     - major
     - The switching simulation runs without delays and proves the mux logic. Duty-cycle distortion is left
       to static timing's pulse-width check.
     - ``make rate-switch-sim`` (gate-level rate switch without delays)
   * - R11
     - FIFO storage alone overflows two chains of 1,500 flops, and the estimated cells fill 68% of a 78 × 84 µm
       partition.
     - major
     - Chains of at most 2,000 flops, their number from the first synthesis, and a larger partition.
     - ``scripts/check_floorplan.py`` in CI (chains at most 2,000 flops, 58% utilization), ``make scan-sim``
   * - C1
     - A pipe reset in mid-packet clears the FIFO while the top's credit count is 0. The line then never gets
       its credits back, and the rest of the packet arrives after the link opens with no order record.
     - critical
     - The link closes and opens by an acknowledged handshake. Every cleared entry's credit is returned before
       the link opens, and a line's beats are discarded, with credits returned, up to its next first beat.
     - Bench run ``test=pipe_reset`` (pipe 0 reset with its line out of credits), Murphi link model
   * - C2
     - The bus changes clock with the rate, but the receiver gets neither the selected clock nor the rate, so a
       receiver on the fast clock takes a word twice.
     - major
     - Each partition's selected clock leaves beside its bus as ``pipeN_clk_out``, and the receiver samples
       on it.
     - Bench run ``test=rate`` (receiver on ``pipeN_clk_out``, words taken equal words delivered)
   * - C3
     - An idle pipe reports drained while a packet already granted to it is still stalled in its source, so the
       clock switches under that packet.
     - major
     - After grants stop, the sequencer waits until both lines are free and hold all credits, then for a newly
       synchronized drained.
     - Bench run ``test=rate`` (rate write while a granted packet waits in its source), Murphi link model
   * - C4
     - A source that pauses after its grant holds a line and the pipe, and then the other sources' traffic to
       every pipe.
     - major
     - TVALID must stay high within a packet. An underrun time-out ends a starved packet with ``bus_error``,
       discards the rest at the port and frees the line.
     - Bench run ``test=review`` (port paused after its grant) and ``test=registers`` (underrun on every source)
   * - F1
     - The top's floorplan of run T24 puts the pass-through register at mid-height. If the ``tm_out_*`` and
       ``ahb_*`` budgets counted from an ideal clock, their registers, clocked at the balanced insertion of
       about 525 ps, would start after the 520 ps and 420 ps by which their outputs must be valid.
     - critical
     - None needed in the floorplan. The top's constraints count every port budget from the clock's mean
       arrival at the port registers, as sign-off times them, so the insertion is not part of the output path.
       The plan now states this convention under Clocks.
     - ``signoff`` slack on the routed top (``tm_out_*``, ``ahb_*``), run T24
   * - F2
     - The partitions, not the top's gated registers, are the latest fabric clock sinks. A partition's
       ``fab_clk`` pin lies about 443 µm of tree from the root, 10 to 13 cells, so the top's own registers are
       padded towards 300 to 390 ps plus the partition's own latency, and the 600 ps insertion limit depends on
       that latency, which no target bounds.
     - major
     - The plan now names the partitions as the latest sinks. Their pin-to-register latency is 216.9 to
       244.9 ps at SS on run R11, so the top has about 355 ps for its part of the tree.
     - Clock table on the routed top (fabric insertion and skew across the hierarchy), run T24
   * - F3
     - The trunk runs up the spine's centre, where the lower SRAM row leaves no room for a buffer over 88 µm,
       and the lower branch point falls inside that row.
     - minor
     - Buffers that land on an SRAM are legalised into the adapters' channels beside it, so the stages come
       out unequal. The route stage balances the tree again on global-route parasitics, which measures the
       stages as they are placed.
     - Route stage's balance report (``clock_balance: global_routing``), run T24
   * - F4
     - The plan converts the IR shares to millivolts at 0.70 V, while the requirements name only the 0.63 V
       corner. At 0.63 V the same power draws 11% more current.
     - minor
     - The plan now says that the static drop is computed at the typical corner, where ``signoff`` computes it,
       as a share of that corner's supply.
     - ``signoff`` ir, run T24
   * - F5
     - The plan said that every adapter strip faces the middle row. The upper strips lie 69.6 µm above it,
       beyond the crossbar band.
     - minor
     - Text corrected. The farthest point of adapters 0 and 1 is 264 µm from the allocator, within one cycle.
     - ``signoff`` slack on the routed top, run T24
   * - F6
     - The size table gave the placed partition at 61% utilization, above both the 58% limit and the
       floorplan's own 57%.
     - minor
     - The table now gives run R11's figures on the current outline.
     - ``make block-stats`` on the final partition

