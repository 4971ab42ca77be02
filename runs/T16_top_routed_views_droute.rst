T16: the top on routed views, and a detailed route that does not converge
=========================================================================

Run T16 built the top of commit b0a1b29 from the floorplan on the routed partition views of run R8 (copied
aside so that R9 could run beside it), with T14's floorplan and no change to the top's flow. R9 changed no
tree of the partition, and its views differ from R8's by at most 1.4 ps of pin-to-register latency. Its LEF
obstruction starts at y = 0.091 µm where R8's starts at 0.139 µm.

=============================================== ============== ==============
Figure                                          T14            T16
=============================================== ============== ==============
Partition views                                 routed (R6e)   routed (R8)
Setup after placement repair                    −75.2 ps       −118.5 ps
Partition registers after the tree (SS)         not recorded   509.4 to 532.1 ps
Setup and hold after the tree, before repair    not recorded   −188.4, −73.2 ps
Slew repair buffers after the tree              6,694          6,672 (5,735 nets)
Hold buffers after the tree                     411            6,408 (3,045 endpoints)
Setup and hold after the tree's repairs         −16.7, +5.4 ps −32.2, +7.6 ps
Utilization after the tree                      69%            69%
Global-route overflows                          44             44 (M4 21, M6 18, M5 4, M2 1)
Setup and hold on the global routes             −343.7, −47.5  −392.9, −41.5 ps
Detailed route, initial violations              not reached    114,229 (36.7 min)
Detailed route, first optimisation round        not reached    67,372 (36.1 min)
=============================================== ============== ==============

Hold before repair was −75.9 ps at FF. Most of the endpoints sat at the eight adapters' SRAMs (1,024 pins) and
in the adapters (730), as the kit's SRAM models need about 50 ps of hold. The AHB and source port registers
missed by about 55 ps, because their clock arrives later than the fabric tree's mean arrival, from which the
ports' minimum input delay of 0 counts::

    u_regs/sess_commit_index[0]$_DFF_P_/D                      381.46  324.17  -57.29 (VIOLATED)
    g_source[0].u_adapter/g_port[0].data_q[27]$_DFF_P_/D       377.55  324.31  -53.24 (VIOLATED)

Why T14 needed only 411 hold buffers was not found. The worst setup paths on the global routes end at the
crossbar's ``line_meta`` registers (−392.9 ps).

The detailed route ran on twelve threads. Its second optimisation round had reached 60% at 68,095 violations,
with no gain on the first, when it was stopped after 1 hour 40 minutes. At 36 minutes a round it would not have
finished within the session. A second run of the initial route alone wrote the violations out, capped at 10,000
for each type (57,354 of the 114,229 written)::

    types   Short 10,000, Metal Spacing 10,000, Lef58SpacingEndOfLine 10,000, Lef58EolKeepOut 10,000,
            Recheck 10,000, Lef58CutSpacingTable 6,171, Cut Short 1,180
    layers  M2 21,110, M3 16,233, M4 7,422, M6 2,687, V3 2,616, M5 2,377, V4 1,953, ...
    nets    VSS 4,565, VDD 3,560, then buffered crossbar nets (u_crossbar/net15582 101, ...)

=============================================== ============== ==============
Where (fence boxes at the tree stage)           Violations     Share
=============================================== ============== ==============
Crossbar (x 97 to 214, y 63 to 103 µm)          26,532         46.3%
Adapters and their SRAM rows (y above 154 µm)   23,217         40.5%
Session unit                                    3,210          5.6%
Register file                                   1,396          2.4%
Allocator                                       1,353          2.4%
Pass-through register                           741            1.3%
Elsewhere                                       905            1.6%
=============================================== ============== ==============

The crossbar fence holds 49.1% of its area in cells after the tree's repairs, about what it was given, so the
crowding is in its wires, not its cells. Global routing gave M2 to M5 each 80% of their tracks and used M3 to
52.7% and M5 to 47.5%, while M6 and M7 carried 13.5% and 15.8%: the router packs the lower layers that the
detailed router then needs for pin access. The next step is a global route that keeps more of M2 and M3 free
for pin access and sends long wires up to M6 and M7. The top was not signed off, and no top of the current RTL
has a GDS.
