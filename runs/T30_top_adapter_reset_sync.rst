T30: a reset synchronizer in each source adapter (failed)
=========================================================

On T29's global routes the worst setup paths ran from the top's single reset synchronizer at the clock root to
about 9,800 registers of the farthest adapter (−140.4 ps). Commit 1deebca gave each adapter a synchronizer of
its own, in its fence. The top's global placement did not finish on it.

On three threads, in a scratch folder on R12's partition views, the first timing-driven round stopped::

    [CRITICAL RSZ-2008] buffering pin wire6962/Y: wire step options empty

``set_dont_touch`` on ``fab_rst_n`` and on the forwarded pipe clock nets during global placement changed
nothing, and the same buffer stopped it. On the flow's eight threads, on the partition's early views, with the
resizer's debug output on, the round stopped at the same point::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0037] Found 2158 long wires.
    [INFO RSZ-0038] Inserted 6968 buffers in 3122 nets.
    [DEBUG RSZ-rebuffer] [iter 72536] buffering pin g_source\[0\].u_adapter/_15106_/Y max_fanout=1e+30 max_slew=256.000
    [DEBUG RSZ-rebuffer] [iter 72537] buffering pin wire6960/Y max_fanout=1e+30 max_slew=256.000
    [CRITICAL RSZ-2008] buffering pin wire6960/Y: wire step options empty

The pins just before it are the inverters of the four adapters' ``tvalid`` inputs, so the rebuffering had
reached the nets next to the input ports, and ``wire6960`` is a long-wire buffer that the same round's repair
had just put in. Its net could not be named, since the buffer exists only inside that round. The critical
message ends the process and cannot be caught.

With ``set_opt_config -disable_buffer_pruning true`` ahead of global placement (the resizer's full buffer list)
global placement and the spreading passed on the routed partition's views, but the placement repair then
stopped in ``repair_timing``::

    Signal 11 received
     2# rsz::RepairSetup::setupMoveSequence(...)
     3# rsz::RepairSetup::repairSetup(...)

Both are faults of the resizer, which the flow cannot work round without changing what it places. Commit
1f14ed3 takes the RTL, the fences and the crossing entry back to their state at 98a92f7, on which the top
places (T29), and drops the buffer list setting. Run T31 places that state on the flow's eight threads. The
setup paths from the shared synchronizer to the adapters stay open.
