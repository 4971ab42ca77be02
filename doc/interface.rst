Norrislake-MMF interface
========================

This document gives every port and register of Norrislake-MMF, the top ``mmf_top`` and the pipe partition
``mmf_pipe``, fully enough to verify the block from it. Where two requests can meet on one address or resource,
it gives the outcome or says that the order is free. The plan (doc/plan.rst) gives the structure behind it.

Conventions
-----------

All buses are little-endian in bytes. Byte 0 of a packet is ``tdata[7:0]`` of its first beat and byte 0 of a
pipe bus word is ``bus_data[7:0]``. Resets are active low, asserted asynchronously and released through a
two-flop synchronizer in every unit that uses them. A port is said to be in reset while the synchronized reset of
the logic behind it is asserted, which lasts two to three cycles of its clock after the pin is released. The
top's units take the fabric reset one flop later, three to four fabric cycles after the pin.

The clock-crossing FIFO depth ``FIFO_DEPTH`` is a package parameter (``mmf_pkg``) shared by the top and the
partition. It is 8 to 12, and its value is recorded in doc/plan.rst.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ======== ==============================================================
Port                 Dir   Width    Description
==================== ===== ======== ==============================================================
``fab_clk``          in    1        Fabric clock, 1.0 GHz
``fab_rst_n``        in    1        Fabric reset
``pipeN_clk_fast``   in    1        Pipe N full-rate clock, 1.0 GHz, N = 0 to 7
``pipeN_clk_slow``   in    1        Pipe N reduced-rate clock, 750 MHz
``pipeN_rst_n``      in    1        Pipe N reset
``pipeN_clk_out``    out   1        Pipe N selected clock, the clock of ``pipeN_bus_*``
``scan_clk``         in    1        Tester clock, 100 MHz, shift only
``scan_mode``        in    1        Test mode, 0 in functional operation
``scan_en``          in    1        Scan shift enable, 0 in functional operation
``scan_in``          in    50       Scan chain inputs
``scan_out``         out   50       Scan chain outputs
==================== ===== ======== ==============================================================

Chains 0 to 9 are the top's own. Chain 10 + 5 × N + K is chain K of partition N. In the RTL the scan outputs are
driven low, and the flow stitches the chains. The tester samples ``scan_out`` only in scan shift. In functional
operation it carries the last register of each chain and has no setup budget, so it must not be sampled there.

Source ports
~~~~~~~~~~~~

Each of the four sources (N = 0 packet generator, 1 mirror replicator, 2 and 3 CPU ports) has an AXI4-Stream
slave port on ``fab_clk``.

==================== ===== ======== ==============================================================
Port                 Dir   Width    Description
==================== ===== ======== ==============================================================
``srcN_tdata``       in    128      Packet data
``srcN_tkeep``       in    16       Byte enables, all ones except on the last beat
``srcN_tlast``       in    1        Last beat of the packet
``srcN_tuser``       in    12       Packet attributes, valid on the first beat
``srcN_tvalid``      in    1        Beat valid
``srcN_tready``      out   1        Beat accepted when high together with ``srcN_tvalid``
==================== ===== ======== ==============================================================

The fields of ``srcN_tuser`` are pipe [2:0], session [8:3], class [10:9] (3 is highest) and mirror [11]. TKEEP
on the last beat is contiguous from byte 0 and not zero. A packet is 1 to 16,383 bytes long. TVALID must stay
high from the first beat of a packet to its last. A source that can pause inside a packet buffers it upstream.

TREADY comes from a register, so a port can take up to two beats after one of the conditions below arises. They
wait in the port registers. The port holds TREADY low while the fabric is in reset, while ``CTRL.src_enable`` is
0, and while the queue of the packet that is arriving has no free cell or, at a first beat, no free descriptor.
A packet whose first two beats arrive without a gap is cut through: its queue requests a line once one beat pair
is stored. After a gap in TVALID the packet waits until its last beat is stored, or until its ring is full for a
packet over 1,024 bytes.

The underrun time-out counts the consecutive fabric cycles, from the packet's line grant on, in which the port
registers hold no beat of the packet. When the count reaches ``UNDERRUN.cycles``, the adapter ends the packet on
the line with one more beat that carries the error, sets ``FLAGS.underrun`` for the source, and discards the rest
of the packet at the port up to its TLAST, with TREADY high. A beat that waits in the port registers for a free
cell restarts the count, so backpressure never ends a packet. While ``CTRL.src_enable`` is 0 a packet in
progress gets no beat, so the time-out ends it and the port discards its rest once TREADY returns.

``fab_rst_n`` is also the AXI4-Stream reset of the source ports. A source must hold TVALID low while
``fab_rst_n`` is low and start after it with the first beat of a packet, because the port takes its first beat
after a reset as the first beat of a packet, even one that continues a packet that the reset cut off.

Pass-through bus
~~~~~~~~~~~~~~~~

==================== ===== ======== ==============================================================
Port                 Dir   Width    Description
==================== ===== ======== ==============================================================
``tm_in_data``       in    576      Traffic manager cell bus
``tm_in_valid``      in    1        Cell valid
``tm_out_data``      out   576      ``tm_in_data`` one fabric cycle later
``tm_out_valid``     out   1        ``tm_in_valid`` one fabric cycle later, 0 in reset
==================== ===== ======== ==============================================================

The data register has no reset and loads in every cycle in which ``tm_in_valid`` is high, in reset too, so
``tm_out_data`` holds the last cell that arrived with ``tm_in_valid`` high.

AHB-Lite
~~~~~~~~

==================== ===== ======== ==============================================================
Port                 Dir   Width    Description
==================== ===== ======== ==============================================================
``ahb_hsel``         in    1        Slave select
``ahb_haddr``        in    16       Byte address
``ahb_htrans``       in    2        Transfer type, NONSEQ or SEQ starts an access
``ahb_hwrite``       in    1        Write when high
``ahb_hsize``        in    3        Transfer size, only 2 (word) is supported
``ahb_hwdata``       in    32       Write data, in the data phase
``ahb_hready``       in    1        Bus ready, the previous transfer has ended
``ahb_hreadyout``    out   1        Slave ready
``ahb_hresp``        out   1        ERROR response when high
``ahb_hrdata``       out   32       Read data
==================== ===== ======== ==============================================================

An access starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Every register is a 32-bit
word, so ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not read. The address phase is registered, and the data
phase of every access has wait states, so that the port's inputs and outputs reach flops with no decode or read
mux on the way.

================================================ ============ ========
Access                                           Wait states  Response
================================================ ============ ========
Read or write of a register, unmapped address    1            OKAY
Counter read (``SRC_*`` and ``PIPE_*`` counters) 2            OKAY
``SESS_COMMIT`` write                            2 or more    OKAY
Access with ``ahb_hsize`` other than 2           1            ERROR
================================================ ============ ========

A write takes effect at the end of its last data-phase cycle, so the next access sees it. A session commit
has two wait states, and one more for each cycle in which it meets a dispatch read. An access with ``ahb_hsize`` other than 2
gets the two-cycle ERROR response and changes nothing. An unmapped address reads 0 and ignores writes.
``ahb_hreadyout`` is low while the fabric is in reset and in the first cycle after. A master that starts an
access in the first cycle in which ``ahb_hreadyout`` is high after a reset gets the normal response.

Pipe buses
~~~~~~~~~~

Each pipe N has a valid/ready bus on ``pipeN_clk_out``, the output of the partition's clock mux, which is
``pipeN_clk_fast`` at full rate and ``pipeN_clk_slow`` at reduced rate. The receiver must sample the bus, and
drive ``pipeN_bus_ready``, on ``pipeN_clk_out``, because the rate changes under traffic.

======================== ===== ======== ==========================================================
Port                     Dir   Width    Description
======================== ===== ======== ==========================================================
``pipeN_bus_data``       out   256      Packet word
``pipeN_bus_valid``      out   1        Word valid
``pipeN_bus_ready``      in    1        Word accepted when high together with valid
``pipeN_bus_start``      out   1        First word of a packet
``pipeN_bus_end``        out   1        Last word of a packet
``pipeN_bus_empty``      out   5        Unused bytes at the top of the last word, 0 to 31
``pipeN_bus_error``      out   1        The packet is incomplete, with ``bus_end``
======================== ===== ======== ==========================================================

Outputs hold while valid is high and ready is low. ``bus_empty`` and ``bus_error`` are 0 on words without
``bus_end``. While ``bus_valid`` is low, ``bus_start``, ``bus_end``, ``bus_empty`` and ``bus_error`` keep the
values of the last valid word, and a pipe clock edge in pipe reset clears them to 0. A packet leaves as its
header, if it is a mirror copy, followed by its bytes. A mirror copy of session S carries the first
``header_length`` bytes of the template of S, then the packet cut to ``truncate_length`` bytes when that is not 0
and the packet is longer. A packet ended by the underrun time-out or by a fabric reset leaves with ``bus_error``
on its last word, whose data is not defined. The time-out adds no bytes to the packet, so every word ahead of
that last word carries packet bytes only. A mirror copy whose first ``truncate_length`` bytes had all been
accepted at its source when the time-out ended it leaves cut to ``truncate_length`` bytes, without ``bus_error``.
Any other copy ended by the time-out leaves with ``bus_error`` and is not counted in ``PIPE_TRUNCATED``.

Packets from one source to one pipe leave in the order in which the source sent them. Packets of different
sources may leave in any order.

Pipe bus window
~~~~~~~~~~~~~~~

The bus is timed at the top's pins against the rising edge of ``pipeN_clk_out``. Your receiver has 500 ps of
each cycle at 1.0 GHz and 600 ps at 750 MHz for its wires and setup time, in both directions, and no share of
the hold side. With the setup uncertainty of 30 ps and 40 ps and the hold uncertainty of 8 ps, the window is
as follows.

================================================== ============== ==============
Limit, after a rising edge of ``pipeN_clk_out``    1.0 GHz        750 MHz
================================================== ============== ==============
Bus outputs change no earlier than                 8 ps           8 ps
Bus outputs are settled by                         470 ps         693.3 ps
``pipeN_bus_ready`` may change from                0 ps           0 ps
``pipeN_bus_ready`` must be settled by             200 ps         500 ps
================================================== ============== ==============

The settling limits of the outputs are 1000 − 500 − 30 = 470 ps and 1333.3 − 600 − 40 = 693.3 ps. You must
launch ``pipeN_bus_ready`` from a register on ``pipeN_clk_out``, and the partition samples it at the next edge
of its own pipe clock, which leads ``pipeN_clk_out`` at the pins by the forwarded clock's insertion, about
280 ps at SS. The 500 ps and 600 ps budgets of ``pipeN_bus_ready`` from the pipe clock pin therefore leave
200 ps and 500 ps after ``pipeN_clk_out``, with some margin for the insertion.
Counted at the pins, your receiver may need its inputs held for no time after the edge, because the 8 ps by
which the outputs trail it covers the uncertainty of the forwarded clock.

The same ports also keep their budgets from the pipe clock pin (``pipeN_clk_fast`` or ``pipeN_clk_slow``),
500 ps and 600 ps with no early delay. The forwarded clock never leaves before its pipe clock arrives, so an
output that settles 470 ps after the pipe clock pin also settles within 470 ps of ``pipeN_clk_out``, and the
setup side of the outputs gains nothing from the window. The hold side does. Counted from the pipe clock pin,
an output may change 8 ps after it, while ``pipeN_clk_out`` may leave as late as the partition's pipe clock
insertion of 420 ps, which would put the change up to 412 ps ahead of the edge at the receiver. The window
requires instead that the path from each bus register's clock to its top pin is at least 8 ps longer than the
delay by which ``pipeN_clk_out`` trails that register's clock. For ``pipeN_bus_ready`` the roles turn round:
the window sets its setup bound, and the budget from the pipe clock pin keeps setting its hold bound.

Latency
~~~~~~~

With no contention, the first word of a packet (``bus_valid`` and ``bus_start``) leaves at most 12 fabric
cycles plus 8 pipe cycles after the packet's first beat is accepted at its source port. The plan gives the
cycle table.

Partition ports
---------------

Inner edge, fabric clock
~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======== ==========================================================
Port                     Dir   Width    Description
======================== ===== ======== ==========================================================
``fab_clk``              in    1        Fabric clock, ``scan_clk`` in scan shift
``fab_rst_n``            in    1        Fabric reset
``lineL_valid``          in    1        Beat valid, L = 0 or 1
``lineL_first``          in    1        First beat of a packet
``lineL_last``           in    1        Last beat of a packet
``lineL_header``         in    1        Header beat of a mirror copy
``lineL_bytes``          in    4        Valid bytes of a last beat, 0 meaning 16
``lineL_meta``           in    16       Packet attributes, see below
``lineL_data``           in    128      Beat data
``lineL_credit``         out   2        FIFO entries freed in this cycle, 0 to 3
``ctl_enable``           in    1        Pipe enabled
``ctl_rate_sel``         in    1        Requested rate, 1 for reduced rate
``ctl_rate_load``        in    1        One-cycle strobe that loads ``ctl_rate_sel``
``ctl_rate_now``         out   1        Rate of the pipe clock now selected
``ctl_drained``          out   1        Link open, pipe side out of reset, both FIFOs and the order FIFO empty,
                                        no packet in progress
``ctl_pipe_reset``       out   1        Pipe side in reset
``cnt_req``              in    1        Counter read request, may be high in consecutive cycles
``cnt_sel``              in    2        Counter select, 0 ``PIPE_SENT``, 1 ``PIPE_DROPPED``, 2 ``PIPE_TRUNCATED``,
                                        3 ``PIPE_ERRORS``
``cnt_ack``              out   1        Counter value valid, one cycle after each ``cnt_req``
``cnt_value``            out   32       Value of the counter that ``cnt_sel`` selected in the request cycle
``scan_mode``            in    1        Test mode
``scan_en``              in    1        Scan shift enable
``scan_in``              in    5        Scan chain inputs
``scan_out``             out   5        Scan chain outputs
======================== ===== ======== ==========================================================

All outputs of the inner edge are registers on ``fab_clk``. ``ctl_rate_now`` and ``ctl_pipe_reset`` come from
the pipe side through two-flop synchronizers. ``ctl_drained`` registers the pipe side's drained flag, after its
own two-flop synchronizer, together with the receive side's link-open state and the inverse of
``ctl_pipe_reset``. It falls within three fabric cycles after either reset asserts and stays low until the link
has opened again, also while the pipe clock is stopped or the clock mux is switching.

Outer edge, pipe clock
~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======== ==========================================================
Port                     Dir   Width    Description
======================== ===== ======== ==========================================================
``pipe_clk_fast``        in    1        Full-rate pipe clock
``pipe_clk_slow``        in    1        Reduced-rate pipe clock
``pipe_rst_n``           in    1        Pipe reset
``pipe_clk_out``         out   1        Selected pipe clock
``bus_*``                               As ``pipeN_bus_*`` above
======================== ===== ======== ==========================================================

Line protocol
-------------

The crossbar drives each partition over two lines, each with at most one beat per fabric cycle. A line carries
one packet at a time from its first beat to its last. A packet with one beat has ``first`` and ``last`` high on
it. A mirror copy starts with two header beats (``header`` high) that carry the 32-byte template of its session,
bytes 0 to 15 on the first and 16 to 31 on the second, and ``first`` is high on the first header beat.

================= ============================ ===================================================
Beat              ``meta`` field               Contents
================= ============================ ===================================================
first             [1:0]                        Source
first             [3:2]                        Class
first             [4]                          Mirror copy
first             [10:5]                       Header length in bytes, 0 to 32, mirror copies only
second header     [13:0]                       Truncation length in bytes, 0 for none
last              [15]                         Error, the packet ended early
================= ============================ ===================================================

Other ``meta`` bits are 0. ``bytes`` is 0 except on a last beat. The last beat of a packet that ended early is an
extra beat with the error bit set. It carries no packet bytes, and its ``bytes`` and data are 0. A mirror copy's
header beats count as beats of the packet for pairing and credits.

The receive side pairs a packet's beats into FIFO entries of two beats, the first beat of an entry in the low
half. An odd last beat fills half an entry. A line starts with ``FIFO_DEPTH`` credits after a fabric reset. The
crossbar spends one credit on each beat that opens an entry (beats 0, 2, 4 and so on of a packet) and sends such
a beat only while the line holds a credit. The partition returns a credit for each entry that the pipe side
reads, that the receive side drops, or that a link reset clears, as a count of up to 3 per fabric cycle.

Rate switching
--------------

A write of ``PIPE_CTRL.rate`` that differs from the current rate starts a switch, and ``PIPE_STATUS.switching``
is set. The allocator stops granting lines of that pipe. The sequencer waits until both lines of the pipe are
free and hold all their credits, then for four fabric cycles, and then for ``ctl_drained`` to be high. Only then
does it pulse ``ctl_rate_load``. One fabric cycle after ``ctl_rate_now`` shows the new rate, grants resume and
``switching`` clears. Packets for the pipe wait in their queues meanwhile. A write of the current rate while no switch runs
does nothing. A rate write during a switch is ignored and sets ``FLAGS.rate_ignored`` for the pipe. A switch to
a clock that is stopped stays in progress, and the bus stays idle.

``ctl_drained`` is low while the link is closed and while ``ctl_pipe_reset`` is high, so a switch that meets a
reset of either side waits until the link has opened again and the pipe side is empty. A pipe reset that asserts
during the mux's handover, or while the selected clock is stopped, holds it low as well. A ``ctl_rate_load`` of the
select that the mux already holds changes nothing. The partition's clock mux switches without a pulse shorter than
the fast clock's half period. Its select flop is reset only while both ``fab_rst_n`` and ``pipe_rst_n`` are low,
so a reset of one domain alone never changes the pipe clock. After a fabric reset, ``PIPE_CTRL.rate`` reads back
the rate that the partition reports.

A reset of both domains returns the mux to the fast clock through the same handover as a switch. The slow clock's
enable closes on the second falling edge of the slow clock after both resets are low, and the fast clock's enable
opens two or three falling edges of the fast clock later. If the slow clock is stopped while it is selected,
``pipe_clk_out`` holds the slow clock's level and the handover completes only when the slow clock runs again. The
enable flops have no reset, so their state is unknown at power-up until both clocks have run. You must therefore
hold both resets low for at least 6 ns with both pipe clocks running at power-up (two slow and three fast
periods).

Resets
------

================= ===================================================================================
Reset             Effect
================= ===================================================================================
``fab_rst_n``     Clears the source adapters, allocator, crossbar, register file and every partition's
                  receive side. TREADY and ``ahb_hreadyout`` are low. Every link closes. Each pipe bus
                  still gives out the words held in its output registers, ends a packet that is still open
                  after them with ``bus_end`` and ``bus_error`` on one more word, and is then idle until
                  the link opens. The session table is cleared to invalid and registers return to their
                  reset values. The top's counters clear, and so do ``PIPE_DROPPED`` and
                  ``PIPE_TRUNCATED``, which are counted on the receive side. Pipe clock selects keep their
                  values, and so do ``PIPE_SENT`` and ``PIPE_ERRORS``, which are counted on the pipe side.
``pipeN_rst_n``   Clears the pipe side of partition N with its ``PIPE_SENT`` and ``PIPE_ERRORS``, whose cleared
                  values a register read returns only after the release (see the counter read under Where
                  requests meet). Its bus valid drops at once. Link N closes within four fabric cycles, with
                  the pipe clocks running or stopped: both FIFOs and the order FIFO are cleared, the credits of every
                  entry written and not yet returned go back to the crossbar, and every packet whose first
                  beat arrives while the link is closed is dropped whole and counted. Beats of a packet that
                  was in progress when the link closed are discarded, with their credits returned, up to its
                  last beat. Other pipes and the sources are not affected.
================= ===================================================================================

The pipe side learns of a fabric reset through the request synchronizer, about one fabric cycle and three pipe
cycles after ``fab_rst_n`` falls, and its bus runs as before until then. It then discards every entry that has
not yet become a bus word. The output registers keep their words, up to two beyond the word presented on the
bus, and give them out whenever ``bus_ready`` takes them, however long it stays low. These words can complete a
packet whose first beat arrived before the reset. A packet that is still open after them ends with ``bus_end``
and ``bus_error`` on the next word. For example, if ``bus_ready`` is low across the reset while four 40-byte
packets wait in the partition, the bus gives out, once ``bus_ready`` rises, the first packet whole, the first word
of the second packet and an error word.

The link of a partition opens again only when both of its sides are out of reset, ``ctl_pipe_reset`` is low and
the receive side has returned every credit of the cleared entries. Apart from the words that a pipe bus still gives out after a
fabric reset, only packets whose first beat arrives after that are delivered.

Registers
---------

Every register is 32 bits at a word address. Reserved bits read 0 and ignore writes. W1C bits clear where 1 is
written. RW and W1C registers reset to 0 unless their row gives another value.

=========== ===================== ====== ================================================================
Address     Name                  Access Contents
=========== ===================== ====== ================================================================
0x000       ``ID``                RO     0x4D4D4601
0x004       ``CTRL``              RW     [0] ``src_enable``, reset 1. When 0 every source port holds TREADY low
0x008       ``UNDERRUN``          RW     [15:0] ``cycles``, reset 512. 0 turns the time-out off
0x00C       ``STATUS``            RO     [7:0] switching, [15:8] pipe in reset, [23:16] drained,
                                         [31:24] current rate, one bit per pipe
0x010       ``FLAGS``             W1C    [7:0] ``rate_ignored`` per pipe, [11:8] ``underrun`` per source
0x020+8×S   ``SRC_PACKETS``       RO     Packets accepted at source S, each counted when its first beat
                                         is accepted
0x024+8×S   ``SRC_SESSION_DROPS`` RO     Mirror copies of source S dropped for an invalid session
0x040+4×K   ``SESS_TEMPLATE``     RW     Staging template word K = 0 to 7, bytes 4K to 4K+3
0x060       ``SESS_STAGE``        RW     [13:0] ``truncate_length``, [21:16] ``header_length``, [31] ``valid``
0x064       ``SESS_COMMIT``       WO     [5:0] session. Writes the staging template and lengths together.
                                         Reads 0
0x068       ``SESS_SELECT``       RW     [5:0] session whose table entry ``SESS_ENTRY`` shows
0x06C       ``SESS_ENTRY``        RO     The selected table entry, in the format of ``SESS_STAGE``
0x100+32×P  ``PIPE_CTRL``         RW     [0] ``enable``, reset 1. [1] ``rate``, written as the target and
                                         read as the current rate
0x104+32×P  ``PIPE_STATUS``       RO     [0] switching, [1] drained, [2] pipe in reset, [3] current rate
0x108+32×P  ``PIPE_SENT``         RO     Packets sent on the pipe bus
0x10C+32×P  ``PIPE_DROPPED``      RO     Packets dropped whole by the partition
0x110+32×P  ``PIPE_TRUNCATED``    RO     Mirror copies truncated
0x114+32×P  ``PIPE_ERRORS``       RO     Packets sent with ``bus_error``
=========== ===================== ====== ================================================================

A ``SESS_STAGE`` write stores a ``header_length`` above 32 as 32, which ``SESS_STAGE`` then reads back. The
template is write-only, since the session SRAM has one port. Counters are 32 bits and wrap. A packet whose pipe
has ``enable`` at 0 when its first beat reaches the partition is dropped whole and counted in ``PIPE_DROPPED``.

Where requests meet
-------------------

====================================== ======================================================================
Requests                               Outcome
====================================== ======================================================================
Session commit and dispatch read       The dispatch read goes first. The commit waits one cycle with one
                                       more wait state, so every copy carries exactly the old or the new
                                       template and lengths.
Commit and staging write               Ordered by the bus. A commit takes the staging values written before it.
Rate write during a switch             Any ``PIPE_CTRL`` write while ``switching`` is set has its rate
                                       bit ignored and sets ``FLAGS.rate_ignored``. Its enable bit is
                                       written.
Flag event and W1C of that flag        The event wins and the flag stays set.
Counter read and counter update        The read returns the fabric-side copy, which lags the event by at most
                                       16 fabric cycles plus 8 pipe cycles and is never torn. Which of two
                                       close events it includes is free. The copies of ``PIPE_SENT`` and
                                       ``PIPE_ERRORS`` are not refreshed during a fabric reset, so a read
                                       within that lag of its release may miss the events that occurred
                                       during the reset and in the lag before it. They also keep their last
                                       values during a reset of pipe N and while its pipe clock is stopped,
                                       so a read returns the count from before the pipe reset until one lag
                                       after its release.
Both lines start a packet in a cycle   The order FIFO records line 0 first. Their packets come from
                                       different sources, so their order on the bus is free.
Two sources request a pipe             The higher class first, then round-robin among sources.
One source granted by two pipes        The source accepts the higher class first, then round-robin among pipes.
Two mirror grants in a cycle           Only one is granted, because the session SRAM has one port.
AHB access in the first ready cycle    Completed normally.
Rate write and pipe reset              The switch waits for ``ctl_drained``, which is low while the pipe side
                                       is in reset. A pipe reset does not cancel a switch.
====================================== ======================================================================
