Protocol models
===============

Packet order is a main job of the block, so the line protocol of a pipe partition and the allocator that
feeds it are model-checked in Murphi before the order unit's RTL is trusted. Two models are kept in
``model/murphi``. ``mmf_link.m`` holds the messages between the crossbar, the receive side and the pipe side of
one partition. ``mmf_alloc.m`` holds the allocator's two-cycle pipeline, cycle by cycle. The Python reference
model in ``model/mmf_model.py`` then states, at packet level, what the testbench's scoreboard must accept.

Running the models
------------------

You run the models with ``make model``. The target needs the Debian package ``rumur`` and a C compiler. It
builds each run's copy of a model under ``build/model``, generates the verifier with
``rumur --threads 4 --pack-state off --deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16`` and runs
it with a limit of 300 s. A run fails when the verifier reports an error, when it does not print
``No error found`` or when it reaches the limit. Each run keeps its log in ``build/model/RUN.log``.

``make model-faults`` seeds one fault at a time into a run's copy and fails unless the verifier reports it.
It shows that every check of the models can fail. The target runs outside CI.

A run is one model with its constants set by ``mk/model.mk``. A model too large for 300 s is cut into
runs that each leave out part of the behaviour, and the tables below say what each run leaves out.

Link model
----------

The link model has two sources, one pipe and its two lines. Each line has a clock-crossing FIFO of two entries
(``DEPTH``), so pointers count modulo 4 and the order FIFO holds four records. A packet has one or three
beats, which covers a half entry, a full entry and a packet that spans two entries with an odd last beat.
Every rule is one atomic step of one clock domain. Crossbar, allocator and receive side share the fabric clock,
and a beat reaches the receive side in the same step in which the crossbar sends it, because the plan gives
both lines the same fixed latency.

The model holds these tables and messages:

* the crossbar lines with their credits, and each source's current and queued packet, since a source's next
  packet may be granted during the last beats of its current one,
* the receive side of each line (idle, taking or discarding a packet, the pairing register), its write
  pointer, the pointer up to which credits were returned and its synchronized copy of the read pointer,
* the FIFO entries and order records, each with the source and entry number of the packet it holds,
* the pipe side with its read pointers, its synchronized copies of the write pointers and the order unit's
  packet in progress,
* the link handshake between the two sides, the fabric side's view of the pipe reset and the rate-switch
  sequencer with the pipe clock mux.

Each synchronizer is a separate rule that copies the current value of one signal or pointer into the other
domain at any time. This allows any delay and any skew between two synchronized buses, and a sampled
value is never older than one sampled before it, as with Gray-coded pointers. A fabric reset is an assertion
step that clears the fabric side and a release step, with any number of the other side's steps in between. A
pipe reset drops the bus valid at its assertion. The pipe side's flops reset only on a pipe clock edge, so in
the runs with a reset edge they are cleared in a later step of their own, no such edge falls while the mux
switches, and the fabric side sees the reset through its own synchronizer. The other runs clear the pipe side
with the assertion and leave that view out, since ``pipe_alive`` then closes the link by itself. The release is
a step of its own in both cases. In the runs with a clock stop the pipe clocks can stop for good at any point
of a pipe reset, which then never ends.

A message that a state does not expect is an error. The receive side refuses a first beat inside a packet, a
later beat outside one and an odd beat without its pair. The pipe side refuses a record or entry that was not
written, a record whose line does not start with a first entry and an entry that does not continue its
packet. The bus receiver refuses a word outside a packet and a start inside one.

The checked properties are:

==================================== ===================================================================
Property                             Check
==================================== ===================================================================
Order per source                     Two packets of one source, chosen freely, carry the marks EARLY and
                                     LATE. LATE must never start on the bus while EARLY is still inside.
No loss                              A packet leaves the model only by delivery, by a drop at its first
                                     beat (link closed or pipe disabled) or by a link reset. An entry or
                                     record written over an unread one is an error.
No duplicated word                   Every entry is read once, in entry order, within its packet.
Credits                              Credits never exceed ``DEPTH``. With the link open, credits plus
                                     entries written and not yet returned equal ``DEPTH``, and with the
                                     link closed every credit is back.
Drained switch                       The mux select changes, and the mux switches, only with no entry,
                                     record or packet in progress in the pipe side. No grant while stopped.
Deadlock                             Sources and events can stop for good. From then on the verifier
                                     runs with stuck-state detection and only the state with both sides
                                     open, every credit back and nothing stored has a rule left. With the
                                     pipe clocks stopped in a pipe reset, the state with the link closed,
                                     every line free and every credit back takes its place.
==================================== ===================================================================

Runs
~~~~

The figures come from ``make model`` on the 15-core development machine. The times are with four verifier
threads, except those of ``reset_pipe``, ``reset_twice``, ``reset_positions``, ``switch`` and
``switch_reset``, which are with three.

=============== ========================================================= ============ ======
Run             Content                                                   States       Time
=============== ========================================================= ============ ======
order           1 and 3 beats, order marks, pipe enable changes           35,534,940   235 s
reset_pipe      1 and 3 beats, one source, one pipe reset, reset edge,    13,978,942   100 s
                clock stop
reset_fabric    1 and 3 beats, one fabric reset                           18,178,892   123 s
reset_order     1 beat, order marks, one reset of either side             26,334,904   189 s
reset_twice     1 beat, two resets of either side in any order, reset     29,412,696   253 s
                edge, clock stop
reset_positions 1 beat, one source, one reset of either side, reset       11,770,994   91 s
                edge, no position merging
switch          1 and 3 beats, rate switches and enable changes           15,091,272   125 s
switch_reset    1 beat, rate switches and one reset of either side        30,888,068   280 s
=============== ========================================================= ============ ======

Two reductions keep the runs small. A packet carries only a mark instead of a number, since the free choice
of the marked pair covers every pair that could leave out of order. While both sides are open the
pointers of each FIFO are moved so that the oldest position is 0, because only differences between pointers
matter there. That merging hides any fault that writes an absolute pointer value while the other side still
follows the pointer, so ``reset_positions`` runs without it and the seeded fault
``link_pipe_reset_clears_pointers`` is found only there.

What the link model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Order marks with three-beat packets together with resets, and order marks with rate switches. Each of
  these runs past 300 s. Order across a reset is checked with one-beat packets.
* A pipe reset with three-beat packets from two sources, which runs past 300 s. It is checked with one
  source, whose current and queued packets still use both lines.
* More than two resets, and a rate switch together with three-beat packets and resets.
* A pipe reset edge, with the fabric side's view of the pipe reset, or a clock stop together with order
  marks or rate switches, each of which runs past 300 s. ``reset_pipe``, ``reset_twice`` and
  ``reset_positions`` check the reset edge, and the first two the clock stop.
* Pipe clocks that stop outside a pipe reset. The link then waits for them, as the interface allows.
* Mirror header beats, truncation and the underrun time-out. Their credits return through the same
  immediate-drop path as a packet dropped at its first beat. The Python model covers their bytes.
* The byte aligner and the bus output register. An entry goes to the bus receiver in the step that reads it,
  and backpressure is any delay between steps.
* Timing. The four-cycle wait of the sequencer is taken to exceed the skew between the drained synchronizer
  and the pointer synchronizers, so the sequencer only trusts a drained sample made after the credits
  are back. The crossbar and the receive side leave a fabric reset in the same step, which relies on the
  grant path after a reset being longer than the release skew of their reset synchronizers.

Allocator model
---------------

The allocator model has two sources, two pipes with two lines each and the tables of the plan: the request at
the head of each queue with its class and mirror bit, the line table, the source table (current packet and
its remaining beats, queued packet), the round-robin pointers of pipes over sources, of sources over pipes
and of the mirror grant over sources, the grant stop of each pipe and the registered first-cycle offers.
One rule is one fabric cycle. In a cycle at most one new request arrives, each source's line has a credit or
not and at most one grant stop changes.

In the first cycle each open pipe (not stopped, a line free) offers itself to one requesting source whose
current packet has at most two beats left and who has no packet queued, by class and then from its pointer.
In the second cycle each source accepts one of the offers registered a cycle earlier, by class and then from
its pointer. The accept checks the registered tables again (the request, the source table, the grant stop
and a free line), and at most one mirror packet is granted, round-robin among sources. The accepted grant
takes line 0 before line 1, and only an accepted grant moves the two pointers. The model has no other stall
or bypass.

=============================================== ==============================================================
Property                                        Check
=============================================== ==============================================================
A line is held by one packet                    A grant to a held line is an error, and every held line
                                                belongs to its source's current or queued packet.
A source has one packet in flight               A grant to a source with a queued packet is an error, and a
                                                queued packet always waits behind a current one.
A stopped pipe gets no grant                    A grant to a pipe whose stop is set is an error.
One mirror grant per cycle                      Two in one cycle is an error.
No starvation                                   Request (0, 0) counts the cycles in which it stays at the top
                                                (its pipe open, its source able to take a packet, no request of
                                                a higher class at its pipe or its source). Four such cycles
                                                without a grant are an error. By symmetry it stands for every
                                                request.
=============================================== ==============================================================

=============== ====================================================== ============ ======
Run             Content                                                States       Time
=============== ====================================================== ============ ======
class           two classes, no mirror packets                         1,624,165    108 s
mirror          one class, mirror and plain packets                    3,298,712    225 s
=============== ====================================================== ============ ======

The allocator model leaves out two classes together with mirror packets, two requests arriving in one cycle
and more than two sources or pipes, each of which runs past 300 s. Packets have three beats and a missing
credit stretches them. The symmetry argument of the starvation check holds for the round-robin rules and
would not hold for a fixed priority.

What the models found
---------------------

Each finding below has a scenario in ``tests/cases`` that ``tests/test_model.py`` replays on the reference
model. The scenario gives the packets and events at the block's ports and the outcomes allowed for each
packet, so the testbench can drive the same case on the RTL.

================================================ ================================================================
Counterexample                                   Rule that removes it
================================================ ================================================================
After a fabric reset the credits are full while  ``ctl_drained`` counts only while the receive side has the link
the pipe side still holds entries it has not     open, so the sequencer loads the rate only with the link open
seen, so the clock select changed with a packet  (``link_rate_after_fabric_reset``).
in the pipe.                                     
The pipe side sampled a low request, acted on it The pipe side acts on each synchronized request value in the
later, closed and opened again unseen, and lost  cycle it arrives (``link_missed_request_low``).
the records written in between.                  
After a pipe reset the receive side opened while The receive side opens only when every synchronized read pointer
its read pointer copy still held a value from    reads 0 (``link_stale_read_pointer``).
before, and returned credits for entries never   
written.                                         
After a fabric reset during a clock switch, a    A load equal to the mux select leaves the clock alone, and the
rate write asked for the rate the mux was        switch completes when ``ctl_rate_now`` reaches it
already switching to.                            (``link_mux_select_unchanged``).
================================================ ================================================================

The seeded faults of ``make model-faults`` are the rules that the models confirmed. Each is reported by its run.

======================================= ================ ==========================================================
Seeded fault                            Run              Report
======================================= ================ ==========================================================
pipe reset clears the read pointers     reset_positions  more entries read than written
fabric reset clears the write pointers  reset_twice      order record read before it was written
acknowledge copy resets to 0            reset_twice      deadlock (the pipe side keeps the old link open)
open with stale read pointer copies     reset_twice      deadlock (a credit is never returned)
close keeps the credits of its entries  reset_twice      credits and outstanding entries do not add up
switch ignores the link state           switch_reset     pipe clock select changed with a packet in the pipe
close ignores the pipe reset            reset_pipe       deadlock (the receive side keeps the link open)
accept skips the source table           class            source granted a third packet
accept skips the grant stop             class            grant to a stopped pipe
accept skips the line table             class            line granted while held by another packet
two mirror grants in a cycle            mirror           two mirror packets granted in one cycle
======================================= ================ ==========================================================

Rules for the RTL
-----------------

The models settle these choices, which the plan leaves open. The RTL of ``mmf_pipe``, ``mmf_pipe_rx``,
``mmf_pipe_order`` and ``mmf_allocator`` must follow them.

The link handshake uses three levels. The receive side drives ``open_request``. The pipe side drives
``pipe_alive``, which is 0 from a pipe reset until the pipe side has seen the request low, and
``pipe_ack``. Each crosses on its own two-flop synchronizer.

* The receive side takes ``pipe_alive`` as low while it sees the pipe reset (``ctl_pipe_reset``). The pipe
  side's flops reset only on a pipe clock edge, which a stopped clock or the mux's handover withholds, and a
  pipe side held in reset must still close the link.
* The receive side closes when it sees ``pipe_alive`` low, or ``pipe_ack`` low with the link open. It then
  returns the credit of every entry written and not yet returned, the half-filled pairing entry included,
  discards the rest of a cut packet to its last beat and drops ``open_request``.
* The receive side clears its write pointers and raises ``open_request`` only when it sees ``pipe_ack`` low
  and ``pipe_alive`` high. It opens when it sees both high and every read pointer copy reads 0.
* ``ctl_drained`` is the pipe side's drained flag after its synchronizer, taken only while the receive side has
  the link open and does not see the pipe reset. The flag alone rises before the link opens and keeps its
  value in a pipe reset until a pipe clock edge.
* The pipe side acts on a low request in the cycle it arrives. It ends a packet in progress with
  ``bus_error``, clears its read pointers and raises ``pipe_alive`` with ``pipe_ack`` low. It raises
  ``pipe_ack`` only when the request is high and every write pointer copy reads 0.
* A reset of one side never writes that side's FIFO pointers, because the other side may still follow them.
  The write pointers are cleared by the receive side's open request and the read pointers by the pipe
  side's close. After a fabric reset the receive side's copy of ``pipe_ack`` is 1 and its copy of
  ``pipe_alive`` is 0, and after a pipe reset the pipe side's copy of ``open_request`` is 1, so that each side
  waits for a value the other side really drives.

The order FIFO needs no full flag. Every record belongs to a packet that holds at least one credit of its
line, so at most ``2 × FIFO_DEPTH`` records are ever unread, and the models confirm that no record is
written over an unread one.

In the allocator, the second cycle checks the request, the source table, the grant stop and the line table
as registered in that cycle, since the first cycle read them a cycle earlier. The pointers move only on an
accepted grant, and the mirror grant of a cycle goes round-robin among sources.

Reference model
---------------

``model/mmf_model.py`` is a packet-level model of the whole block that uses only the Python standard library.
You apply events in the order in which packets reach their partition: ``send`` for a packet accepted at a
source port, ``commit_session``, ``set_enable``, ``switch_rate``, ``underrun``, ``fabric_reset`` and
``pipe_reset``. ``underrun`` takes the number of packet bytes that the port accepted before the time-out,
because a mirror copy that already holds every byte it keeps leaves whole. ``settle`` marks every packet sent so
far as gone from the block, which the testbench calls once the pipe buses have been idle for long enough.

Each packet gets the list of outcomes that the specification allows. A packet normally has one. A packet
still in flight when an enable change, a session commit or a reset happens gets every outcome the event
allows: delivered, delivered with ``bus_error`` after a whole-word prefix, dropped and counted, or lost in a
cleared FIFO. A packet sent after a reset and before the next ``settle`` may be dropped, since the link may
still be opening. The counters are given as ranges for the same reason.

``Scoreboard`` takes the packets seen on each pipe bus (as bytes or as ``BusWord`` lists) and matches each to
the oldest waiting packet of a source that it fits. Packets of one source to one pipe must leave in the
order sent, and packets of different sources in any order. A packet passed over must be one allowed to go
missing, and ``finish`` lists every packet that had to leave and did not. The bus carries no source number,
so payloads in flight together must differ. ``bus_words`` turns a packet's bytes into its 256-bit bus words
with ``start``, ``end`` and ``empty``, and ``packet_from_words`` turns them back.

``python3 -m pytest tests/test_model.py`` runs the model's tests and replays every case in ``tests/cases``.
