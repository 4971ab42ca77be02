T5: the top's clock tree
========================

The top was placed again on the routed partition's views (commit 0e0f83f). Against those views placement reads
−53.6 ps at SS with ideal clocks in full rate, on crossbar line registers fed from the adapters' read stages
(``g_source[2].u_adapter/out_first`` to ``u_crossbar/line_data[92]``), where run T4 had read −29.2 ps on
``bus_ready`` against the early views.

Trials
------

Three trees were built, each read at SS with placement parasitics.

**T5a: stock tree, SRAM pins held off.** The tree builder put the eight partitions' ``fab_clk`` pins and 353
clock gates on a macro tree and delayed the register tree to meet the partitions' own latency of 183 to 231 ps
from their views. Top registers arrived at 609 to 723 ps, the SRAMs at 392 to 709 ps, and the setup slack before
repair was −369 ps.

**T5b: partitions fed by chains of their own.** The partition pins were held off the tree as well, and each
partition was fed by a buffer chain up its inner channel, padded until its registers arrive with the top's mean.
The tree builder moved the root mux from the south edge to the centre of its sinks (152.5, 192.8 µm), which left
190 µm of unbuffered wire from ``fab_clk``. The mux is now fixed in place before the tree is built.

**T5c: root mux fixed, faster leaves.** The mux output had driven ten loads with a 322 ps slew and 122 ps of
delay, and leaf nets of up to 100 µm took up to 191 ps. A root buffer now feeds the eight chains, and sinks are
clustered 30 at a time within 50 µm.

================================ =========== =========== ===========
Figure (SS, placement RC)        T5a         T5b         T5c
================================ =========== =========== ===========
Top register mean arrival        ~680 ps     557 ps      536 ps
Partition registers, nearest     n/a         555 ps      526 ps
Partition registers, farthest    n/a         639 ps      635 ps
Setup WNS before repair          −369 ps     −330 ps     −330 ps
Hold WNS before repair           −340 ps     n/a         −214 ps
================================ =========== =========== ===========

What is left
------------

The fabric tree misses both of its targets. The farthest partitions' chains run 408 µm from the root, about
55 ps for each 80 µm stage at SS, so their pins see the clock at about 430 ps and their registers at 635 ps,
against an insertion limit of 600 ps and a top register mean of 536 ps. Two consequences block the repairs:

* The adapters' clock-gate enables miss setup by about 330 ps. A gate's clock pin sits ahead of the registers
  that it feeds by the depth of its own subtree, and the enables come from registers at the far end of the tree.
* The 200 ps spread of the tree leaves 9,401 hold misses, mostly on scan shift paths between chain neighbours
  on different leaves, worst −204 ps.

``repair_timing -setup`` had not finished its first pass after 30 minutes, nor ``repair_timing -hold`` after 25,
because each fix retimes the whole top with two corners loaded. Both repairs are therefore left out of this pass
(flow/cts_legalise_top.tcl says why), and the routed top carries these misses.

The next tree must branch at mid-height as the plan intends, with the trunk climbing the spine on the fastest
buffers, so that the far partitions and the far top registers are both within about 300 ps of the root, and the
clock gates must sit nearer their registers or take their enables a stage earlier.
