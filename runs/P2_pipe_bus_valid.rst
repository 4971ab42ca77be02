P2: bus valid from one gate after its flops
===========================================

The bus valid register now stores its inverse, and the output is one AND2 of that flop and the reset
synchronizer's second flop, taken before the scan bypass. A pipe reset still drops the valid at once, and a new
unit test (``stopped_reset``) resets the pipe with its clock stopped and checks that no stale word appears on
restart. It fails on two broken versions of the gating.

============ =========== ===========
Mode         P1b         P2
============ =========== ===========
full_rate    −32.0 ps    −3.3 ps
reduced_rate +5.7 ps     +11.9 ps
scan_shift   +733.4 ps   +826.1 ps
============ =========== ===========

``bus_valid`` now arrives in 157.8 ps against 160 ps. The remaining full-rate misses, −0.3 to −3.3 ps, are nine
``bus_data`` outputs and ``bus_empty[1]``, each a flop, the inverter that the kit's QN-only scan flop needs, a
placement buffer and the port buffer. Both rate modes are within 5% of the period. Clock tree, hold and routing
were not run.
