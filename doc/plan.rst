Norrislake-MMF plan
===================

Norrislake-MMF merges generated packets into the eight packet pipelines of a 25.6 Tb/s switch. Four sources
feed it: the packet generator (source 0), the egress mirror replicator (source 1) and two CPU ports (sources 2
and 3). Every packet leaves on the pipe bus that its TUSER names. A mirror copy is cut to its session's length
and gets its session's header template in front. This document is the specification of the block's structure,
sizes, clocks and floorplan. doc/interface.rst specifies what is seen at the ports and registers.

The block has two levels. The top, ``mmf_top``, holds the source adapters, the SRAMs, the allocator and
crossbar, the session memory, the register file and the pass-through register. The partition, ``mmf_pipe``, is
hardened once and placed eight times as ``u_pipe0`` to ``u_pipe7``.

Units
-----

================== ======= ==================================================================================
Unit               Level   Function
================== ======= ==================================================================================
mmf_src_adapter    top     Four copies. Cuts packets into 64-byte cells and queues them per pipe in two
                           mmf_sram_256x128 (``fakeram_256x128``), even and odd beats at one address
mmf_allocator      top     Grants a line of a pipe to one packet of one source, for all pipes in two cycles
mmf_crossbar       top     Sixteen line registers, two per pipe, with their credit counters
mmf_session        top     Header templates in mmf_sram_64x256 (``fakeram7_64x256``) and the length table
mmf_ahb_regs       top     AHB-Lite register file and the rate-switch sequencers
mmf_passthrough    top     One register stage of the 576-bit traffic-manager bus, at mid-height
mmf_clk_mux        top     Test mux at the fabric clock root
mmf_pipe_rx        pipe    Receive side on the fabric clock: pairing, truncation, drops, order records
mmf_cdc_fifo       pipe    Two per partition, one per line, with Gray pointers
u_order_fifo       pipe    A third mmf_cdc_fifo, holding the line of each packet in arrival order
mmf_pipe_order     pipe    Reads packets in recorded order, each to its last entry
mmf_pipe_aligner   pipe    Prepends the header and shifts the packet into 256-bit words
mmf_pipe_out       pipe    Pipe bus skid register and flags
mmf_pipe_clock     pipe    Glitch-free mux of the two pipe clocks and the test mux
mmf_pipe_counters  pipe    Packet counters and their fabric-side copies
mmf_sync           both    Two-flop synchronizer
mmf_reset_sync     both    Reset synchronizer, asynchronous assertion and synchronized release
mmf_reset_tree     top     Fabric reset synchronizer with one release flop per top unit
mmf_clock_gate     both    Integrated clock gate with its test enable on ``scan_en``
================== ======= ==================================================================================

Throughput
----------

A partition accepts one beat on each line per fabric cycle and issues one 256-bit word per pipe cycle. Two
lines of 16 bytes a fabric cycle match one 32-byte word a pipe cycle at full rate, so the pipe bus stays full
only if both lines stream without a gap and the order unit switches between them without a bubble.

The receive side pairs two beats into one FIFO entry, so each line fills half an entry a fabric cycle. A
credit leaves the crossbar with the beat that opens an entry and comes back after the entry is read. The loop
runs through the crossbar line register, the receive register and pairing, the FIFO write, the write pointer
synchronizer, the read, the read pointer synchronizer and the credit return, which is about 9 fabric cycles. At
half an entry a cycle, 4.5 entries are in flight, so 5 entries keep one line streaming. While the order unit
reads a 128-byte packet of the other line (4 entries in 4 pipe cycles), this line writes 2 more entries that
are not read yet. The depth needed is therefore 7 entries, and ``FIFO_DEPTH`` 8 holds full rate for packets up
to 128 bytes with a margin of one entry. A larger depth only adds margin, so full rate holds from 8 to 12.

The sustained workload streams back-to-back 64- and 128-byte packets from sources 0 and 1 into pipe 0 and from
sources 2 and 3 into pipe 7, with every bus ready, and prints ``FIGURE pipe_word_pct``, the share of pipe cycles
in which a loaded pipe's bus carries a valid word. The target is at least 95.

Latency
-------

With no contention, a packet's first word leaves at most 12 fabric cycles plus 8 pipe cycles after its first
beat is accepted at the source port. The cycle table below counts fabric cycles from c0, the cycle in which the
first beat is accepted, and pipe cycles from p0, the pipe edge at which the write-pointer synchronizer shows the
first entry.

======== ================ ==========================================================================
Cycle    Unit             Step
======== ================ ==========================================================================
c1       adapter          Beat 0 in a port register, stored in the pair staging register and its
                          descriptor written. Beat 1 accepted
c2       adapter          Beat 1 in a port register without a gap before it, so the packet is cut
                          through and its queue requests. Pair 0 stored in the pair register
c3       allocator        Request seen by the first stage (each pipe offers to one source)
c4       allocator        Second stage (each source accepts one offer and takes a line)
c5       adapter          Grant seen, pair 0 taken from its copy in the fetch buffer, past the SRAM
c6       adapter          Credit check, beat 0 in the read register
c7       crossbar         Line register loads beat 0
c8       partition        Beat 0 on the line pins, receive input register loads it
c9       partition        Beat 1 in the input register
c10      partition        Entry written, write pointer and order record updated
p-1, p0  partition        Two-flop synchronizer of the write pointer
p1       order unit       Order choice, FIFO read, entry register
p2       aligner          Byte rotation
p3       aligner          Carry merge into a 256-bit word
p4       output           Bus output register, first word on the bus
======== ================ ==========================================================================

The fabric side therefore takes 10 cycles and the pipe side 6, against 12 and 8. From the accepted first beat
to that beat on the partition's line pins the adapter, allocator and crossbar take 8 cycles. A one-beat packet
requests in c2 as well, because its descriptor is complete from then on. A mirror copy starts with its header
entry, and its first word leaves one pipe cycle after its first data entry is read, which stays inside the
bound. The bench checks the bound on a lone packet at the start of every run, and the run ``test=latency``
sends one from every source to every pipe.

The adapter's port inputs reach flops through at most three gates. Each of the two port registers loads the port
on every edge while it is free, and only its valid bit depends on TVALID. TREADY is a register, gated at
the top by its adapter's reset release flop so that it falls with the pin. It stays high only while the port
registers could take both the beat that may arrive now and the next one, so once a condition that stops the port arises, the port can still take up to two beats, and the port registers hold them. All
store, descriptor and cut-through decisions are taken on the registered beats, which costs the cycle c2. By c5
the pair register of a packet with three or more beats already holds pair 1. While the fetch side is idle, its
free fetch buffer entry therefore copies the pair register and keeps the copy once it is the next unread pair of
its queue, and the grant finds pair 0 there.

Power and IR drop
-----------------

The static IR drop limit of 3% per rail is shared between the levels, because the drops add: 2.5% for the top
and 0.5% for a partition, after the first routed partition measured 0.23% (run R9). The drop is computed at the
typical corner, as a share of its 0.70 V, which is 17.5 mV for the top's grid and 3.5 mV inside a partition. Each 256x128 SRAM is counted at 3 mW
and the 64x256 SRAM at 2 mW. The partitions use M1 and M2 rails and M5 straps. The top adds M5 straps in the
spine over the SRAMs, whose supply pins are on M4, M6 and M7 straps across the die, and an M8 and M9 mesh fed
at bump sites on M9, 50 µm apart for each rail.

Size
----

The first synthesis of each level sets the sizes below (run P1 and run T1 in runs/). ``FIFO_DEPTH`` is 8, the
smallest allowed depth, because even at 8 the block is above the estimate of 227,000 placed cells. The
partition meets its estimate. The top does not, because the storage that the plan fixes (sixteen line
registers, the session table, the descriptors, the port and pair registers of four adapters and the
pass-through bank) is about 16,000 flops on its own, against the 19,000 cells estimated for the whole top.

============================== ============ ==================================================================
Level                          Cells        Notes
============================== ============ ==================================================================
``mmf_pipe``, synthesis        26,053       6,703 flops, all mux-scan after the swap, 48 clock gates
``mmf_pipe``, final            30,028       Taps and fillers excluded, 57.6% utilization (run R12)
``mmf_top``, synthesis         72,330       Partitions as black boxes, about 16,400 flops
Block, synthesis               280,754      Eight partitions and the top, against about 227,000 placed
============================== ============ ==================================================================

A depth of 12 adds about 2,200 flops to each partition, so 8 is the depth nearest the estimate.

Floorplan
---------

The outline follows from the partitions and the spine. A partition holds 4,045 µm² of cells after the scan
swap, and the clock trees, hold and slew repair added 15.4% on run R9 (4,666 µm²) and 17.0% on run R12
(4,732 µm²). The core is sized so that
those final cells fill 57%, one point under the 58% limit, at the plan's aspect of 89 wide to 95.5 tall. That
gives a core of 87.37 × 93.96 µm and a partition of 88.45 × 95.04 µm (8,406 µm², against 8,500). Two columns
of four partitions, 10 µm channels, 5 µm side margins for the top's port buffers and 11.5 µm at the north and
south edges give 323.8 × 433.4 µm (140,300 µm², against 146,000), 1.34 tall to 1 wide. The spine between the
columns is 116.9 µm wide, set by two SRAM pairs side by side (each pair two 16.72 µm SRAMs with a 24 µm
adapter channel between them).

The right column is placed R0 and the left column MY, so every partition's receive side faces the spine and its
pipe side faces its own die edge. The spine is stacked from north to south as follows:

=================== ================ ===================================================================
Band                Height (µm)      Contents
=================== ================ ===================================================================
Upper SRAM row      337.8 to 421.8   Pairs of sources 0 and 1, each adapter's channel between its SRAMs
Upper strips        303.7 to 335.8   The rest of adapters 0 and 1, one strip across each half
Crossbar            236.1 to 301.7   The crossbar, fenced across the spine at 30%
Middle row          199.3 to 234.1   Allocator in the centre, the pass-through halves beside it at 216.7
Lower strips        163.1 to 195.3   The rest of adapters 2 and 3
Lower SRAM row      77.1 to 161.1    Pairs of sources 2 and 3
South               0 to 75          Register file, session unit, session SRAM, clock root, test pins
=================== ================ ===================================================================

The middle row is centred at mid-height, so that the pass-through register splits the 576-bit bus into two
halves of 216.7 µm, each with 520 ps (1000 − 450 − 30 ps). On T23a the register stood at 37% of the height,
its north half was about 250 µm long and ``tm_out_data[139]`` missed by 19.3 ps. The allocator in the row's
centre is the point nearest all four adapters. The lower adapters' strips meet the row from below, and the
upper ones lie above the crossbar, at most 264 µm from the allocator. The crossbar
fills the band between the upper strips and the middle row, so that the adapters' read streams, the allocator's
grants and the session's headers meet there, and its sixteen lines leave it at mid-height, the point nearest
all four rows of partitions. Without its fence the placer spreads each line's registers along its partition's
inner edge, so a source's select fans out over 90 µm and the line registers missed setup by 85 ps at placement.
At 50% in a 40 µm band (run T16) the crossbar held 46% of the detailed router's violations, so it takes all
the height that the band leaves, at 30%. The line register to partition path has about 700 ps for its wire,
because the partition pins take the clock earlier by the partition's own insertion.

The session SRAM sits in the south-east of the spine, 6 µm from the east channel, with its pins facing west to
the session unit, which is fenced between the register file, the lower SRAM row and that pin edge. At mid-height the
SRAM blocked M1 to M4 over the crossbar and sent its 520 data wires through it (runs T8 and T12), and a fence
that reached over it sent the unit's wires round its corner (run T13). The register file, the clock root and
the test pins are in the south.

The register file's grant stop and session commit flags start the allocator's deepest paths, about 200 µm
from the south band (run T26). The allocator therefore takes the register file's next-state outputs and holds
its own copy of each flag, so that copy and original hold the same value in every cycle. Only the next-state
wire crosses the spine, with a whole cycle and a few gates. The first stage reads the copies. The second stage
reads neither, because each offer register also holds its pipe's stop and mirror block, loaded from the same
next-state outputs when the offer is made. A path through the second stage therefore starts at a flop of the
offer's own pipe, not at a flag that fans out to every offer.

The fabric reset reaches about 2,200 synchronous-reset flops in the top, 675 of them in the register file and
311 in each adapter. From the synchronizer in the south, one net to all of them took a whole fabric cycle and
missed by 74 ps at the adapters of the north corners (run T33). The synchronizer's second stage therefore feeds
one release flop per unit (``mmf_reset_tree``), which is placed among its unit's loads. The top's units leave
reset one fabric cycle later than the partitions' receive sides, which the link opening already allows for.

============ =========================================================================================
Edge         Ports
============ =========================================================================================
north        ``src0_*`` to ``src3_*`` above their adapters, ``tm_in_*`` over the spine centre
south        ``tm_out_*`` over the spine centre, ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_*``
west         ``pipe0_*`` to ``pipe3_*``, each beside its partition
east         ``pipe4_*`` to ``pipe7_*``, each beside its partition
============ =========================================================================================

Partition pins are on M4. The inner edge carries the fabric clock and reset, both lines, the credits, ``ctl_*``,
``cnt_*`` and ``scan_*``. The outer edge carries the pipe clocks and reset, ``pipe_clk_out`` and ``bus_*``. The
partitions route M1 to M5, and the top routes up to M7 with M8 and M9 for power.

Clocks
------

=================== ============ ================ ========================================================
Clock               Period       Uncertainty      Drives
=================== ============ ================ ========================================================
``fab_clk``         1.000 ns     30 ps setup      Top, SRAMs, crossbar, partition receive sides, AHB
``pipeN_clk_fast``  1.000 ns     30 ps setup      Pipe side of partition N at full rate
``pipeN_clk_slow``  1.3333 ns    40 ps setup      Pipe side of partition N at reduced rate
``scan_clk``        10 ns        40 ps setup      Every scan register, shift only
=================== ============ ================ ========================================================

Hold uncertainty is 8 ps for every clock. All clocks are asynchronous to each other. Inside the partition the
pipe clocks are ``pipe_clk_fast`` and ``pipe_clk_slow``, and in ``scan_shift`` the partition's ``fab_clk`` port
carries ``scan_clk``.

The fabric clock enters at the centre of the south edge, passes the root test mux (``u_clk_mux``) and climbs the
spine. Its branches to the partitions are shortened by each partition's own pin-to-register latency, so that skew
across the hierarchy stays within 100 ps and insertion within 600 ps. SRAM clock pins hang on the register tree,
not on a tree of their own.

The partitions are the latest fabric sinks. A partition's ``fab_clk`` pin lies about 443 µm of tree from the
root, and its own pin-to-register latency is 216.9 to 244.9 ps at SS (run R11), so the top has about 355 ps of
the 600 ps for its part of the tree, and its own registers are padded up to the partitions' arrival. Every port
budget of the top counts from the clock's mean arrival at the port registers, as sign-off times it, so a port
register's insertion is not part of its port path.

The top's clock tree stage (``flow/cts_top.tcl``) builds the upper levels itself and leaves only the local trees to
the tree builder:

========================= ========================================================================================
Level                     Placement and load
========================= ========================================================================================
Root buffer               Beside the root test mux at the south edge, so that the mux drives one short net
Trunk                     Equal stages of at most 100 µm up the spine centre to the hub at the centre of the
                          allocator's fence, at mid-height, routed at double width and spacing
Branches                  Equal stages from the hub to points midway between the two lower and the two upper
                          rows of partition pins, at double width and spacing
Partition feeds           One buffer for each partition at the mouth of its channel, level with its branch, so
                          that all eight ``fab_clk`` pins lie the same distance from the hub
Taps                      Eight, one for each quarter of the spine's height (split at the branch points and the
                          hub) and each half of its width, at the centroid of the registers and clock gates that
                          they drive
Local trees               Built by the tree builder below each tap and below each clock gate
SRAM feeds                One buffer beside each SRAM clock pin, driven like the nearest register leaf
========================= ========================================================================================

The SRAM and partition clock pins are held off while the local trees are built, because the tree builder would
otherwise put them on one macro tree and delay every register to match the partitions' own latency. The stage
then times the whole tree, with the partition's pin-to-register latency read from its slow view, and pads each
early group (the registers below one clock gate or one free leaf buffer, an SRAM or a partition) with small
buffers ahead of its driver until it arrives within about 14 ps of the latest group. The SRAMs are padded to
35 ps ahead of that group, which eases the hold of their inputs and keeps the skew across the hierarchy within
100 ps. The route stage balances
the groups again in the same way on global-route parasitics, before any detailed route, because on T23a the
groups balanced on estimated wires spread from 269.6 to 539.5 ps on routed ones. The gated registers come out latest, because they
sit one clock gate and its local tree below a tap, so the free leaves and the partitions are padded up to them.

Each pipe clock runs from its side-edge port into the partition's outer edge, through ``mmf_pipe_clock`` near
that edge, to a tree of its own. The top has no register on a pipe clock, so its 500 ps output budget on
``pipeN_bus_*`` counts from the pipe clock pin and includes the partition's insertion. 1000 − 500 − 30 ps leaves
470 ps. Taking 30 ps for the top's clock buffer and 40 ps for its output port buffer leaves 400 ps from the
partition's clock pin to its bus pin. The bus output registers therefore sit at the outer edge on a branch of at
most 240 ps at SS, which leaves 160 ps from a register to the pin. The selected clock leaves beside the bus as
``pipe_clk_out`` for the receiver.

The partition's SDC times the outer edge from its clock pin, not from its registers, because the top's budget
starts at that pin. The bus outputs get an output delay of 570 ps at full rate and 670 ps at reduced rate, which
leaves 400 ps (1333.3 − 600 − 40 − 70 = 623 ps) from the clock pin to the bus pins. ``bus_ready`` gets 530 ps
(630 ps), the top's 500 ps (600 ps) and 30 ps of port buffer, with no early delay, so the partition meets hold
on it by itself. Timed from the registers' mean arrival, the early edge of ``bus_ready`` was about 140 ps late
at FF, and the routed partition needed the input 60 ps after its pin at FF and 317 ps before it at SS, a window
that the top could not meet. The outputs' budget then moved with the register that the mean arrival picked,
by 16 ps between the partition's route and its ECO, which changed four cells.

The glitch-free mux has a two-flop enable chain on the falling edge of each input clock, each enable released only
after the other has closed, so no output pulse is shorter than the fast clock's 500 ps half period. Its select
flop is reset only while both resets are asserted. The enable flops have no reset, so that reset reaches the
clocks through the same handover as a switch. The Gray pointer buses of every FIFO are bounded by a maximum
delay with an arrival spread of at most 500 ps in both rate modes.

Test
----

Every register is a mux-scan flop except the reset synchronizers, the top's reset release flops and the flops
of the glitch-free mux. All
other resets are synchronous, because ASAP7 scan flops have no asynchronous reset. Clock gates are
``mmf_clock_gate`` with their test enable on ``scan_en``. In ``scan_mode`` the reset synchronizers pass the reset
pins straight through, the top's root mux selects ``scan_clk``, and each partition's pipe root takes its
``fab_clk`` input. Chains are stitched by location after placement, never leave their clock tree and never end on
a synchronizer's first stage, so no lockup latches are needed.

============ =========== =========================================================================
Level        Chains      Flops
============ =========== =========================================================================
``mmf_pipe`` 5           Three on the fabric tree (about 1,630 flops each), two on the pipe tree (about 905)
``mmf_top``  10          About 1,640 flops each on the fabric tree
============ =========== =========================================================================

Every chain has its own ``scan_in`` and ``scan_out`` pair at the top, 50 in all.

Verification
------------

The reference model ``model/mmf_model.py`` states at packet level what leaves each pipe bus: per-source order to
a pipe, headers and truncation, drops and counters. The two Murphi models in ``model/murphi`` check the link
protocol and the allocator's pipeline. doc/plan_models.rst describes them, what they leave out, and the rules
that they settled, which are part of this specification.

The self-checking testbench ``tb/mmf_top_tb.sv`` drives the top's ports only, and its scoreboard judges every
packet against doc/interface.rst. It runs under Verilator in ten runs.

=============================== ================================================================================
Run                             What it checks
=============================== ================================================================================
``test=workload``               Sources 0 and 1 into pipe 0 and sources 2 and 3 into pipe 7, back-to-back 64- and
                                128-byte packets, pipe clocks 300 ppm off the fabric clock. Prints
                                ``FIGURE pipe_word_pct`` and gives the activity for power
``test=random`` (two seeds)     Every source and pipe, lengths 1 to 1,500 bytes, classes, mirror copies, bus
                                backpressure, and with ``+mixed`` four pipes at reduced rate
``test=mirror``                 Header and truncation lengths, 16,383-byte packets, the R5 mix and the R7 session
                                rewrites, copies ended by the underrun time-out before and after their truncation
                                length
``test=rate``                   Fast, slow and fast on every pipe under traffic, an ignored second write, a switch
                                towards a stopped clock, the receiver on ``pipeN_clk_out``
``test=fabric_reset``           A fabric reset alone in mid-traffic, the access in the first ready cycle, TREADY,
                                ``ahb_hreadyout`` and ``tm_out_valid`` low as the pin falls
``test=pipe_reset``             A pipe reset alone in mid-traffic, counter reads of a pipe held in reset with its
                                clocks stopped, a reset while the link reopens, unread entries on both lines,
                                traffic past a pipe held in reset with its clocks stopped
``test=registers``              Every register, W1C, ERROR responses, enables, the underrun time-out, drops on
                                both lines of a disabled pipe in one cycle, two order records at one pipe edge,
                                ``SRC_PACKETS`` of packets held in the port registers
``test=review``                 R6 (a slow CPU port beside the generator) and R8 (a fabric reset at reduced rate)
``test=latency``                A lone packet from every source to every pipe against the latency bound
=============================== ================================================================================

The latency bound, the absence of a bus word while a pipe is in reset, stable bus outputs under backpressure and
the Gray-pointer assertions of ``mmf_cdc_fifo`` are live in every run. Each RTL area also has a unit bench under
``tests/unit``.
