P1: first placement of mmf_pipe
===============================

The partition was synthesized at ``FIFO_DEPTH`` 8 (26,053 cells, 3,672.8 µm², 6,703 flops) and placed on an
81.756 × 87.750 µm outline at a density target of 0.68, with the flow SDC ``constraints/mmf_pipe/flow.sdc``.

The first placement read a full-rate WNS of −123.6 ps and a TNS of −254 ns, with 6,362 failing endpoints. The
worst paths all started at ``scan_en``, which the flow SDC left free with a 550 ps input budget, so the 6,751-pin
scan enable net was timed as a functional input and repair buffered it at every flop.

``scan_en`` is a shift-only signal, and its setup paths are timed in ``scan_shift``. The flow SDC now keeps it free
for hold repair but cuts its setup paths, with a written reason. After that change the same netlist read:

============ ============== ============ ===========
Mode         Worst slack    TNS          Target
============ ============== ============ ===========
full_rate    −32.0 ps       −84.2 ps     −50 ps
reduced_rate +5.7 ps        0            −67 ps
scan_shift   +733.4 ps      0
============ ============== ============ ===========

The remaining full-rate miss was ``bus_valid``: the valid register ANDed with the synchronized pipe reset through
the scan bypass of the reset synchronizer, 192 ps against the 160 ps that the outer-edge budget leaves from a
register to the pin. Run P2 records the fix. Placement was seen to differ once between two runs of the same
inputs at 8 threads (−31.1 ps against −32.0 ps); the cause is not traced yet.
