T13: the session SRAM in the south of the spine
===============================================

Run T12 showed that the session SRAM at mid-height spoils the crossbar below it: the SRAM blocks M1 to M4,
and its 520 data wires ran from its pin edge down through the crossbar to the session unit under it. Run T13
(commit d41b1fa, the views of partition run R6) moved the SRAM to the south-east of the spine, pins facing the
clock root, with the session unit in an L-shaped fence above and beside it, the register file in a wider and
lower fence, the allocator back at the spine's centre and the crossbar fenced at 50%. Global routing kept 90%
of M6 and M7 instead of 80%.

========================================== ============== ============== ==============
Figure                                     T8             T12            T13
========================================== ============== ============== ==============
Setup at placement (reduced rate)          −63.0 ps       +4.1 ps        −44.8 ps
Setup and hold after the tree's repairs    +5.8, +8.8 ps  −27.1, −7.1 ps −71.9, −3.5 ps
Global-route overflows                     494            2,964          2,982
Overflows inside the crossbar fence        about 390      2,083          about 20
Setup and hold on the global routes        −512.8, −229.5 −530.4, −203.9 −1,267.4, −49.3
========================================== ============== ============== ==============

The crossbar routed almost clean at 50% with nothing over it. The overflow moved to the session unit: 2,800
of it lies between x = 160 and 200 µm and y = 40 and 80 µm, above the SRAM, and most of the nets named
there are the session unit's. Its fence reached over the SRAM, and the cells placed there reached the SRAM's
pins, on its far (west) edge, round the SRAM's top corner. The worst paths on the global routes end in the
session unit and in the crossbar's line registers fed from it (``u_session/length_q[5]`` −1,267.4 ps).

At placement the crossbar's ``credit_two`` registers reach the adapters' read logic 44.8 ps late in reduced
rate, since the crossbar now sits lower. The eight ``pipeN_bus_ready`` inputs read −115.9 ps with ideal
clocks, as on T12 (the views' internal latency is taken off with ideal clocks).

On the global routes the fabric tree reaches its registers at about 640 to 670 ps, against the 520 ps it was
balanced to with estimated wires: the trunk buffer's stage takes 121.3 ps and a tap's 71.7 to 113.6 ps. The
tree's long unbuffered wires are slower on the global routes than estimated, and not by the same amount on
every branch.

The session unit now has one fence between the register file, the crossbar and the SRAM's pin edge (run T14).
The detailed route was stopped at its start.
