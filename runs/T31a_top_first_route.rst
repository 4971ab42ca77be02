T31a: the first detailed route of the top on the new outline
============================================================

T31a takes the balanced global route of run T31 (RTL 1f14ed3, flow 7942014) through the route stage's detailed
route, bounded at 40 rounds, and then through the final stage and the GDS without the ECO, in a folder of its
own. The ECO stage runs on the same route as run T31e. The partition is R13's.

Detailed route
--------------

The detailed route ran on twelve threads for 2 h 32 min (9,142 s). It started from 53,058 violations, passed
2,115 in round 3 and 68 in round 10, and held 5 to 7 from round 16 to its last round::

    [INFO DRT-0199]   Number of violations = 53058.
    [INFO DRT-0199]   Number of violations = 2115.
    [INFO DRT-0199]   Number of violations = 5.
    Viol/Layer          M4     M6
    Metal Spacing        2      0
    Short                0      3
    [INFO ANT-0002] Found 0 net violations.

All five lie within 2 um of one point, x 179.5 um and y 136.7 to 138.8 um, at the edge of
``g_source[3].u_sram_even``: two M4 spacing violations between the SRAM and a crossbar net and a header net,
and three M6 shorts between crossbar nets and ``header_low`` or ``header_high`` nets. T26 kept 11 violations
in the same stage, 9 of them M6 shorts, whose place was not read.

Timing on the extracted route
-----------------------------

The final stage's extraction of the clean route, before any ECO, reads setup −198.4 ps (TNS −45,833 ps) at SS
and hold −67.8 ps (TNS −6,224 ps) at FF with the flow's constraints. A probe outside the flow grouped the
failing endpoints by name, with indices folded. It counts 982 setup and 663 hold endpoints::

    setup   worst  count  start -> end
          -198.4     2   u_allocator/grant_pipe[] -> g_source[].u_adapter/g_buffer[].u_side_gate.u_icg/ENA
          -179.8    50   u_allocator/grant_pipe[] -> g_source[].u_adapter/rpp[][]/D
          -174.0    45   u_allocator/grant_pipe[] -> g_source[].u_adapter/rcell[][]/D
          -172.6   111   u_reset_sync.u_second/QN -> g_source[].u_adapter/wpp[][]/D
          -133.7    42   u_reset_sync.u_second/QN -> g_source[].u_adapter/idle_count[]/D
           -99.5     8   allocator_mirror_block/QN -> u_allocator/source_pointer[][]/D
           -96.1   208   u_session/header_high[] -> u_crossbar/line_data[]/D
    hold
           -59.7     3   g_source[].u_adapter/run_q -> g_source[].u_adapter/g_port[].nogap_q/D
           -41.2     3   scan_in[] -> u_pipe7/scan_in[]
           -37.6    32   src3_tkeep[] -> g_source[].u_adapter/g_port[].keep_q[]/D
           -30.6   119   src3_tdata[] -> g_source[].u_adapter/g_port[].data_q[]/D
           -15.5   216   src0_tdata[] -> g_source[].u_adapter/g_port[].data_q[]/D

The classes are those of T31's global routes, each 40 to 70 ps worse: the allocator's grants and the shared
reset synchronizer to the adapters, which the route reaches across the spine.

The clock table on the same databases (``make clock-table``, extracted wires at both levels) fails the fabric
clock in both functional modes at SS::

    clock_table: full_rate SS fabric          55829  478.6  649.0  skew 170.3  <= 600.0 / 100.0  FAIL
    clock_table: full_rate SS fabric top      16612  519.9  649.0  skew 129.1
    clock_table: full_rate SS fabric SRAMs        9  478.6  500.5
    clock_table: full_rate SS fabric u_pipe6   4901  595.5  623.6
    clock_table: full_rate SS fabric u_pipe7   4901  601.1  629.1
    clock_table: full_rate SS u_pipe0 pipe     1812  202.4  232.7  skew 30.3   <= 420.0 / 80.0   PASS

The pipe trees pass in both rate modes (201.0 to 232.7 ps, skew 30.3 ps). The SRAMs' 50 ps lead, which the
tree keeps for their hold, is part of the 170.3 ps. ``make block-stats`` passes 20 of 20 (SLVT 0.0%, partition
utilization 57.6%, channels 4.93 to 11.66 um), and ``make gray-spread`` passes in full rate.

Sign-off
--------

``signoff run`` on the final database of T31a, from commit b7aaa86's checkout with ``-D top_build`` naming
the run's folder, ran every check except ``drc``, ``bench``, ``coverage`` and ``mutants`` (the last three
pass in CI on the same RTL). At this writing it had judged these::

    PASS  design       14 of 14 items passed, 81 s
    FAIL  size         2 of 3 items passed, 81 s
            fail pending/*: nothing fails under the pending row mmf_top:size: remove the row
    PASS  structure    7 of 7 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  gatesim      20 of 20 items passed, 897 s
    PASS  rtl          6 of 6 items passed, 1416 s
    PASS  placement    4 of 4 items passed, 1867 s
    PASS  crossings    7 of 7 items passed, 4871 s
    PASS  grid         7 of 7 items passed, 5316 s
    PASS  parasitics   3 of 3 items passed, 5713 s
    PASS  corners      14 of 14 items passed, 5718 s
    PASS  power        20 of 20 items passed, 5910 s
    FAIL  lvs          6 of 7 items passed, 6306 s
            fail shorts: 3 shorts: header_high[119] to u_crossbar/net16306, header_low[65] to u_crossbar/net16337, ...
    FAIL  ir           2 of 3 items passed, 7035 s
            fail pending/*: nothing fails under the pending row mmf_top:ir: remove the row

The size and IR drop now pass on the new outline, so their pending rows are gone: 68,499 logic cells against
144,000 (``--only size`` again after the row was removed: PASS), and a static drop of 2.37% on VDD and 1.82%
on VSS at 113 mW against the top's 2.5% share (T23a, on the old outline: 2.402% on VSS). The corner timing
confirms the flow's figures: setup −198.4 ps in both rate modes, hold −67.8 ps at SS and −63.5 ps at FF, one
pass-through output (``tm_out_data[273]``) −18.1 ps, and 586 pins over the slew limit at SS. LVS fails only on
the detailed route's three M6 shorts.

The ECO
-------

The ECO stage (``flow/eco_top.tcl``, run T31e) read the same route with its extraction. Its repairs, timed
with the extracted wires and with no parasitics on the nets they changed, reported::

    worst slack max -198.40    worst slack min -67.78
    [INFO RSZ-0038] Inserted 818 buffers in 708 nets.          (slew and long wires)
    [INFO RSZ-0051] Resized 255 instances: 57 up, 0 up match, 0 down, 198 VT
    final |  ... |    0.307 |        0.0 |        0.0 |      0 |  (setup repair)
    [INFO RSZ-0032] Inserted 1430 hold buffers.
    eco: 5048 nets to route again

Its setup figure jumped in one step from −14.7 ps over 854 endpoints to −9.3 ps over 8, and the hold repair
warned ``EST-0027 no estimated parasitics``, so both end figures count the changed nets without wires and
are not the routed result. The incremental route of the 5,048 nets started from 42,039 violations and was
still running at this writing (87 in its eighth round).

What was not run
----------------

At landing the ``signoff`` run of T31a was in its timing audits (routing, clocks, electrical, sdc,
constrained, exceptions, levels, goals and faults had not reported yet), so those checks have no verdict on
T31a, and ``drc`` was left out. The slew figures above are the corner timing's. The ECO's incremental route
stood at 67 violations after about 12 of its 30 rounds, and its final database, extraction and timing
report follow it in the same chain, after this record. The top's own scan-shift and rate-switch gate
simulations and the hand-off views were not run on T31a.
