T12: a corridor beside the session SRAM
=======================================

Run T8 overflowed global routing at the west end of the crossbar strip, where the session SRAM stood against the
west channel. Run T12 (commits 8df4243 to bbf35d7, the RTL with the adapters' under-run register, the views of
partition run R5) moved the SRAM 16 µm in from the channel and the allocator 10.5 µm east of the spine's centre,
sized the large fences at 55% instead of 60%, and repaired slew and capacitance after the tree with the ECO
stage's margins.

Placement
---------

The first placement diverged in adapter 1's fence (``GPL-0305``). Every other fence had converged by iteration
434, but that one kept an overflow of 0.26 for 2,000 iterations once timing-driven placement had inflated
critical cells by 10.9%. A fence sized at exactly the placer's 60% target leaves no room for that, so the large
fences are now sized at 55%. The second placement converged in 354 iterations.

==================================== =================
Figure (SS, placement parasitics)    T12
==================================== =================
Setup, full rate                     −137.3 ps
Setup, reduced rate                  +4.1 ps
Setup after the tree's repairs       +5.3 ps
Setup and hold after hold repair     −27.1 ps, −7.1 ps
Slew repair after the tree           7,100 buffers on 6,001 nets
Utilization after the tree           69%
==================================== =================

The eight −137.3 ps paths are ``pipeN_bus_ready`` into the partitions. With ideal clocks OpenSTA takes the
views' internal clock latency (``max_clock_tree_path``, 183.4 ps) off the required time, so these paths read
late until the tree is built. Every other path met.

Global route
------------

Global routing (32 minutes) ended with 2,964 overflows, six times T8's::

    M2   1546560   476845   30.83%   4 / 1 / 464
    M3   1902366  1040542   54.70%   1 / 3 / 534
    M4   1460237   460175   31.51%   4 / 0 / 655
    M5   1482251   745046   50.26%   1 / 3 / 435
    M6   1680658   280051   16.66%   4 / 1 / 597
    M7   2357388   431890   18.32%   0 / 3 / 279

Of the overflows in the congestion report, 2,083 lie between x = 120 and 180 µm and y = 60 and 100 µm, in the
crossbar fence below and beside the SRAM's new place, and most of the nets named there are the crossbar's own.
The SRAM blocks M1 to M4, so the adapters' streams from the north, the SRAM's read data down to the session unit
under the crossbar, and the lines up to pipes 0 to 2 all met in that corner. A further 500 lie around the
allocator's new place (x 160 to 200, y 180 to 220).

Timed on the global routes, setup read −530.4 ps and hold −203.9 ps. The worst path runs from
``u_regs/grant_stop[7]`` to the allocator through a 54.9 fF wire (about 300 µm for a 120 µm distance) into a
``NOR2x2`` of 450.9 ps, and its clock reaches the register file at 805.4 ps against 649.1 ps at the allocator,
where the tree was balanced near 520 ps with estimated wires. The detailed route was stopped at its start.

The SRAM now goes to the south of the spine, beside the session unit (run T13).
