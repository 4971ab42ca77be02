R6: the pipe reset synchronizer anchored at its pin
===================================================

Run R5 missed setup by 23.4 ps on ``bus_valid`` from ``u_pipe_reset.u_second``. That flop gates ``bus_valid``
through one AND gate, so that the output drops at once with the pipe reset, but the global placer had pulled
both synchronizer flops to the inner edge (x = 3.9 µm), after the fabric-side synchronizer that reports the
pipe reset on ``ctl_pipe_reset``. The path then crossed the partition::

    234.0  clock network delay (propagated)
    315.1  v u_pipe_reset.u_second/QN (DFFASRHQNx1_ASAP7_75t_L)
    348.1  v u_out/place1089/Y (BUFx6f_ASAP7_75t_L)     13.5 fF
    398.0  v u_out/_3069_/Y (AND2x4_ASAP7_75t_L)
    423.4  v bus_valid (out)                           required 400.0

Run R6 (commit 8df4243) holds both flops beside ``pipe_rst_n`` during global placement (``PIPE_ANCHORS`` in
mk/flow.mk), at 78.2 µm on the outer edge, and frees them for legalisation.

========================================== ================ ================
Figure                                     R5               R6
========================================== ================ ================
Setup, full rate, SS (flow report)         −23.4 ps         +15.1 ps
Setup, reduced rate, SS (flow report)      +12.1 ps         +27.6 ps
Hold, FF (flow report)                     +4.3 ps          +4.7 ps
``signoff`` slack                          53 of 54         54 of 54
``signoff`` electrical                     pass             pass
Power (``signoff``)                                         13.1 mW
Hold buffers after the tree                                 5,621 + 567 (scan shift)
Utilization after the tree                                  71%
========================================== ================ ================

The full ``signoff`` run on R6 failed three checks:

- clocks: six register clock pins of ``clkbuf_leaf_10`` (a ``BUFx16f`` with the bus output registers) read
  60.6 ps of slew at TT against the 60 ps limit. The ECO stage now splits such a leaf net (commit after this
  run), and the partition's ECO, final database and views were built again.
- crossings: the two pipe-tree chains now end on ``u_aligner.carry[231]`` and ``u_order.entry_data[92]``,
  while signoff/mmf_pipe.toml named R5's chain-end bits. The entry now names the registers, since the bit that
  ends a chain follows from placement.
- electrical: nothing failed under the pending row, which is removed.

R6e: the leaf split in the ECO
------------------------------

The first answer to the clock slew miss split the leaf in the ECO stage (commit f3e081c): a copy of each leaf
buffer whose sinks read over 58 ps at SS, fed from the same net, took half of its sinks. On R6 it split
``clkbuf_leaf_10`` (65.1 ps at SS) and one fabric leaf. The copies loaded the nets above them and moved the
neighbouring leaves, and the ECO's hold repair timed the rerouted clock nets with estimated wires, so
``signoff`` slack then failed: 69 hold endpoints at FF (worst −22.0 ps, ``u_aligner/carry[208]`` to
``carry[209]/SI``) and bus outputs at −6.3 ps. The split was taken out again (2f35a0b), and the tree now builds
leaves of at most 40 sinks (run R7). The rest of that ``signoff`` run was stopped.
