R9: slew repaired with a margin before the route
================================================

Run R8's extracted route had 66 pins over the kit's 320 ps slew limit at SS, every one of them on a single
net, ``g_line[1].u_fifo/_02221_``. An ``INVx13`` drives it to 91 ``OA211x2`` inputs of the FIFO's write data
over about 37 by 35 µm. With estimated wires it read 248 ps, routed 417 ps, at almost the same wire
capacitance (35.1 against 36.2 fF), so the difference is the resistance of the layers that the router chose::

    Pin                                    Limit    Slew   Slack
    g_line[1].u_fifo/place1026/A          320.00  416.86  -96.86 (VIOLATED)
    g_line[1].u_fifo/_08854_/C            320.00  416.84  -96.84 (VIOLATED)

R8's ECO then split this net on the routed database, and its new nets never routed clean (runs/R8_pipe_eco_access.rst).
Run R9 (commit 80929a5) repairs slew and capacitance in the tree stage with a 30% margin, ahead of the setup
and hold repair, so the net is split before routing. On R8's tree the same command inserted 7 buffers in
4 nets and left the FIFO net with 13 loads. R9 ran from the tree stage on R8's placement.

=============================================== ============== ==============
Figure                                          R8             R9
=============================================== ============== ==============
Slew repair in the tree stage                   none           7 buffers, 4 nets
Hold buffers after the tree (functional)        1,559          1,558
Hold buffers for scan shift                     390            389
Utilization after the tree                      67%            67%
Detailed-route violations                       0              0 (1,909 s)
Slew and capacitance violations, extracted      66 and 0       0 and 0
Cells changed by the ECO                        16 nets        none
Setup, every mode, SS (flow report, final)      +21.3 ps       +22.0 ps
Hold, every mode, FF (flow report, final)       +5.4 ps        +5.9 ps
=============================================== ============== ==============

The ECO found nothing to repair on the extracted wires. Its hold repair still names the two scan inputs of
the flow constraints that R8 left (``u_counters/sent_snapshot[27]/SI``, −19.2 ps), which the scan-shift
mode's own report gives +5.9 ps at FF, and changed no cell, so the route stands as the router left it::

    eco_pipe: 0 slew and 0 capacitance violations on the extracted wires
    [INFO RSZ-0098] No setup violations found
    eco: no cell changed, so the routes stand

The hand-off views moved by at most 1.4 ps against R8's (pin-to-register latency 183.2 to 227.6 ps at SS,
R8 181.9 to 227.3 ps), since the trees are R8's.

``signoff`` ran on R9 in full twice. The first run (``-j 5 --record``) wrote the figures to runs/signoff.csv
and failed only on the two pending rows that R9 cleared (electrical and record), which were then removed. The
second (``-j 3``, commit 680c86a) signs the partition off::

    PASS  electrical   19 of 19 items passed, 920 s
    PASS  slack        54 of 54 items passed, 923 s
    PASS  drc          3 of 3 items passed, 3453 s
    PASS  gatesim      20 of 20 items passed, 3744 s
    PASS  mutants      2 of 2 items passed, 4226 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mmf_pipe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The deck ran on 36 of the die's 81 windows, as ``signoff`` samples them. Mutant 101 still survives, as in
earlier runs. Utilization stays at 67% against the specification's 58%.
