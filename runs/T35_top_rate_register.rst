T35: the registered rate report, the SRAM grid halo and the SRAM clock lead
===========================================================================

T35 is the whole top flow on commit f22d860 with R18's views, in a build folder of its own: the register file
registers the partitions' ``ctl_rate_now`` before the rate compare (75ca5ba), the SRAM grid's halo is 0.5 um
in place of 2 um, and the SRAMs are clocked 35 ps ahead of the latest group in place of 50 ps.

The first detailed route was killed by the kernel's out-of-memory handler 32 minutes in, with another top route
(T34c, 17.6 GB) and a top ``signoff`` run (11.7 GB) beside it. The ``signoff`` run was stopped, and the
detailed route ran again from the saved global route.

The ECO stage then repaired and routed its netlist to 0 violations (5,066 s), and wrote its database, but the
stage failed at its last line because its script had been edited on disk while it ran, and make deleted the
database. The ECO stage was started again and had not finished when this record was written, so T35 has no
final figures yet.

=========================================== ================================ ================================
Figure                                      T34                              T35
=========================================== ================================ ================================
Placement, ideal clocks                     −117.5 ps, TNS −3,626 ps         −117.5 ps, TNS −949 ps
Tree stage after hold repair                −50.0 ps, 3,785 hold buffers     −50.0 ps, 4,354 hold buffers
Global route overflow                       1 (M2), before the balance       0
Global routes after the balance             −89.6 ps                         −114.1 ps (allocator ``take_q``)
Partitions' registers on global routes      not recorded                     570.5 to 586.7 ps, target 575 ps
Detailed route, route stage                 0 violations after 31 rounds     0 violations, 3,762 s
Extracted route, before the ECO             −113.8 ps                        −131.4 ps, hold −12.4 ps
ECO repair (estimated new nets)             −14.1 ps, 282 hold buffers       −7.6 ps, 400 hold buffers
ECO full route                              0 violations, 3,376 s            0 violations, 5,066 s
=========================================== ================================ ================================

The SRAM grid's vias now reach the first rails above the lower SRAMs: T35's grid has via stacks on the rails
at 163.34, 163.61 and 163.87 um over ``g_source[2].u_sram_odd`` (top edge 161.09 um), where T33b had none
within 2 um.

The worst end on the global routes is again inside the allocator (``grant_valid`` to ``take_q``, a chain of
eleven gates), which the ECO's repair resolved on T34. The ECO's repair ended at −7.6 ps on adapter 3's data
clock gate enable.

Not run on T35: the final database, GDS, flow reports, ``signoff``, the clock table and flat timing.
