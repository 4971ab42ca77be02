T18: the pass-through register across the spine
===============================================

The overflows of T17 and the detailed-route violations of T16 lie in the middle of the crossbar's box, at
x = 125 to 175 µm. The pass-through register sits above it in a fence as wide as the allocator (x = 137 to
173 µm, y = 103 to 120 µm), while its 576 input pins are spread over the north edge and its 576 output pins
over the south edge on both sides of the clock root. Every bit of its output bus therefore leaves that 36 µm
box southwards, straight through the crossbar's centre, and fans out only below it.

A global route of T16's placement with the stage's congestion check (flow/groute_check.tcl: adjustment 0.25 on
every layer, two rounds) sets the reference for placement-level comparisons::

    M3   1845475   936944   50.77%   1 / 6 / 2356
    M5   1461845   710950   48.63%   0 / 5 / 1593
    M7   2063122   429975   20.84%   0 / 3 / 864
    Total          9792763   3030990   30.95%   11 / 17 / 6151

Of its 3,482 congested cells, 2,224 lie at y = 75 to 100 µm (the crossbar) and 738 at y = 200 to 225 µm (the
channels of adapters 2 and 3).

Run T18 gave the pass-through fence the spine's whole width at the same density (x = 97 to 214 µm, 5.1 µm
tall), which lifts the crossbar's box by 12 µm and gives the session unit that height. It was built from the
floorplan in a build folder of its own, on R8's views. Its timing-driven global placement stopped in the
placer's own buffering::

    [WARNING RSZ-2006] failed to trace timing path for load pipe7_clk_out when buffering u_pipe7/pipe_clk_out
    [CRITICAL RSZ-2008] buffering pin wire6914/Y: wire step options empty

T16's placement of the same netlist did not meet this. The change was taken out of flow/macros_top.py again,
since no run has judged it, and the session ended before a second attempt. It is the first change to try
next, with the placement's global route compared against the reference above.
