T14: the session unit beside its SRAM's pin edge
================================================

Run T13 left 2,800 global-route overflows above the session SRAM, whose unit's L-shaped fence reached over it.
Run T14 (commit 92a7b1c, with the scan chains ordered again after the tree, the views of partition run R6e)
keeps T13's crossbar at 50% and gives the session unit one fence between the register file, the crossbar and
the SRAM's pin edge. To make room the SRAM moved to 6 µm from the east channel and the register file's fence
went to 55%.

======================================= ============== =============== ==============
Figure                                  T12            T13             T14
======================================= ============== =============== ==============
Setup at placement, reduced rate        +4.1 ps        −44.8 ps        −75.2 ps
Setup and hold after the tree's repairs −27.1, −7.1 ps −71.9, −3.5 ps  −16.7, +5.4 ps
Hold buffers after the tree             about 11,000   about 12,000    411
Global-route overflows                  2,964          2,982           44
Setup and hold on the global routes     −530.4, −203.9 −1,267.4, −49.3 −343.7, −47.5
======================================= ============== =============== ==============

Global routing now ends with 44 overflows, none above 2 on a layer::

    M2   1542971   438538   28.42%   1 / 0 /  3
    M4   1457433   401040   27.52%   2 / 0 / 12
    M5   1477827   700549   47.40%   0 / 1 / 13
    M6   1856159   251626   13.56%   2 / 0 / 16

The scan chains, ordered again against the tree, took 411 hold buffers at the top where earlier trees took
11,000 to 13,000.

The worst path on the global routes runs from ``g_source[0].u_adapter/out_first`` into the crossbar's line
registers. An ``OA21x2`` that placement sized for an estimated wire drives 45.1 fF with 373 ps of slew, and the
buffer after it takes 393.7 ps. Such drivers are what the ECO stage repairs on the extracted route. The launch
clock also arrives 52 ps after the capture clock, since the tree's long wires are slower on the global routes
than estimated.

At placement the crossbar's ``credit_two`` registers reach the adapters' read pointers 75.2 ps late in reduced
rate, through ten levels of adapter logic; the tree's setup repair took the design to +0.75 ps before hold
repair and −16.7 ps after it.

The detailed route was started and stopped in its first round (28,313 violations at 30% of that round, which
is usual for a first round here; T7 took 14 rounds to reach 0).
