"""Norrislake-MMF reference model."""

from dataclasses import dataclass, field
from enum import Enum

NUM_SOURCES = 4
NUM_PIPES = 8
NUM_SESSIONS = 64
TEMPLATE_BYTES = 32
WORD_BYTES = 32
MIN_PACKET_BYTES = 1
MAX_PACKET_BYTES = 16383
TRUNCATE_MASK = 0x3FFF
COUNTER_MASK = 0xFFFFFFFF


# TUSER fields

def pack_tuser(pipe, session=0, traffic_class=0, mirror=False):
    if not 0 <= pipe < NUM_PIPES:
        raise ValueError(f"pipe {pipe} out of range")
    if not 0 <= session < NUM_SESSIONS:
        raise ValueError(f"session {session} out of range")
    if not 0 <= traffic_class < 4:
        raise ValueError(f"class {traffic_class} out of range")
    return pipe | session << 3 | traffic_class << 9 | int(bool(mirror)) << 11


@dataclass(frozen=True)
class Tuser:
    pipe: int
    session: int
    traffic_class: int
    mirror: bool


def unpack_tuser(value):
    return Tuser(
        pipe=value & 0x7,
        session=value >> 3 & 0x3F,
        traffic_class=value >> 9 & 0x3,
        mirror=bool(value >> 11 & 1),
    )


# Pipe bus words

@dataclass(frozen=True)
class BusWord:
    data: int
    start: bool
    end: bool
    empty: int
    error: bool = False


def bus_words(payload, error=False):
    """Return the 256-bit pipe bus words that carry one packet."""
    if not payload:
        raise ValueError("a packet has at least one byte")
    words = []
    for offset in range(0, len(payload), WORD_BYTES):
        chunk = payload[offset:offset + WORD_BYTES]
        last = offset + WORD_BYTES >= len(payload)
        words.append(BusWord(
            data=int.from_bytes(chunk, "little"),
            start=offset == 0,
            end=last,
            empty=WORD_BYTES - len(chunk) if last else 0,
            error=error and last,
        ))
    return words


def packet_from_words(words):
    """Return (bytes, error) for the words of one packet as seen on the bus.

    The data of a word that carries bus_error is not defined, so it is left out.
    """
    if not words or not words[0].start or not words[-1].end:
        raise ValueError("words do not frame one packet")
    for word in words[:-1]:
        if word.end or word.empty or word.error:
            raise ValueError("end, empty or error on a word before the last")
    for word in words[1:]:
        if word.start:
            raise ValueError("start inside a packet")
    last = words[-1]
    if last.error:
        body = words[:-1]
        tail = b""
    else:
        body = words[:-1]
        tail = last.data.to_bytes(WORD_BYTES, "little")[:WORD_BYTES - last.empty]
    data = b"".join(word.data.to_bytes(WORD_BYTES, "little") for word in body) + tail
    return data, last.error


# Session table

@dataclass(frozen=True)
class Session:
    template: bytes = bytes(TEMPLATE_BYTES)
    truncate_length: int = 0
    header_length: int = 0
    valid: bool = False

    def stored(self):
        """Return the entry as the table keeps it."""
        template = bytes(self.template[:TEMPLATE_BYTES]).ljust(TEMPLATE_BYTES, b"\0")
        return Session(
            template=template,
            truncate_length=self.truncate_length & TRUNCATE_MASK,
            header_length=min(self.header_length & 0x3F, TEMPLATE_BYTES),
            valid=self.valid,
        )


def mirror_output(payload, session):
    """Return (bytes, truncated) of a mirror copy sent with this session entry."""
    truncated = 0 < session.truncate_length < len(payload)
    body = payload[:session.truncate_length] if truncated else payload
    return session.template[:session.header_length] + body, truncated


# Packets and their fates

class Fate(Enum):
    DELIVER = "deliver"
    SESSION_DROP = "session drop"
    PIPE_DROP = "pipe drop"
    LOST = "lost"


@dataclass
class Outcome:
    """One way a packet can leave the block."""
    fate: Fate
    output: bytes = b""
    truncated: bool = False
    error: bool = False
    kept: int = 0


@dataclass
class Packet:
    number: int
    source: int
    payload: bytes
    tuser: Tuser
    outcomes: list = field(default_factory=list)
    settled: bool = False

    @property
    def certain(self):
        return len(self.outcomes) == 1

    def may(self, fate):
        return any(outcome.fate == fate for outcome in self.outcomes)


@dataclass
class Counters:
    """Register-visible counters, each as the range it may read."""
    src_packets: list
    src_session_drops: list
    pipe_sent: list
    pipe_dropped: list
    pipe_truncated: list
    pipe_errors: list


# Block model

class MmfModel:
    """Packet-level model of the whole block.

    Events are applied in the order in which they reach the block: a packet is
    decided when its first beat reaches its partition. Packets sent since the
    last settle() are still in flight, so an enable change, a session commit or
    a reset widens their outcomes to every result the specification allows.
    """

    def __init__(self):
        self.sessions = [Session() for _ in range(NUM_SESSIONS)]
        self.enable = [True] * NUM_PIPES
        self.slow = [False] * NUM_PIPES
        self.packets = []
        self.link_pending = [False] * NUM_PIPES
        self._src_packets = [[0, 0] for _ in range(NUM_SOURCES)]
        self._src_session_drops = [[0, 0] for _ in range(NUM_SOURCES)]
        self._pipe_sent = [[0, 0] for _ in range(NUM_PIPES)]
        self._pipe_dropped = [[0, 0] for _ in range(NUM_PIPES)]
        self._pipe_truncated = [[0, 0] for _ in range(NUM_PIPES)]
        self._pipe_errors = [[0, 0] for _ in range(NUM_PIPES)]

    # Control

    def commit_session(self, index, template=b"", truncate_length=0, header_length=0, valid=True):
        if not 0 <= index < NUM_SESSIONS:
            raise ValueError(f"session {index} out of range")
        new = Session(bytes(template), truncate_length, header_length, valid).stored()
        old = self.sessions[index]
        self.sessions[index] = new

        # Widen mirror copies in flight to the old or the new entry
        for packet in self._unsettled():
            if packet.tuser.mirror and packet.tuser.session == index:
                self._widen(packet, packet.outcomes + self._outcomes_for(packet, new))

    def set_enable(self, pipe, enabled):
        self.enable[pipe] = bool(enabled)
        for packet in self._unsettled():
            if packet.tuser.pipe == pipe:
                self._widen(packet, packet.outcomes + [Outcome(Fate.PIPE_DROP)])

    def switch_rate(self, pipe, slow):
        """Apply a completed rate switch. Packets wait during it, so none changes."""
        self.slow[pipe] = bool(slow)

    # Traffic

    def send(self, source, payload, tuser):
        """Apply a packet accepted at a source port and return its record."""
        if not 0 <= source < NUM_SOURCES:
            raise ValueError(f"source {source} out of range")
        payload = bytes(payload)
        if not MIN_PACKET_BYTES <= len(payload) <= MAX_PACKET_BYTES:
            raise ValueError(f"packet of {len(payload)} bytes")
        fields = unpack_tuser(tuser) if isinstance(tuser, int) else tuser
        packet = Packet(len(self.packets), source, payload, fields)
        packet.outcomes = self._outcomes_for(packet, self.sessions[fields.session])

        # Allow a drop while the link of the pipe may still be opening
        if self.link_pending[fields.pipe]:
            self._widen(packet, packet.outcomes + [Outcome(Fate.PIPE_DROP)])
        self.packets.append(packet)
        return packet

    def underrun(self, packet, taken=0):
        """Apply the underrun time-out to a packet that stalled on its line.

        `taken` is the number of packet bytes the port accepted before the
        time-out. A mirror copy that already holds every byte it keeps leaves
        whole. Any other copy or packet leaves with bus_error and is not
        counted as truncated.
        """
        if packet.settled:
            raise ValueError("packet has already left")
        packet.outcomes = [
            outcome if outcome.fate == Fate.DELIVER and outcome.kept <= taken
            else self._cut(outcome, truncated=False)
            for outcome in packet.outcomes
        ]

    def settle(self):
        """Mark every packet sent so far as gone from the block.

        Call it once the pipe buses have been idle long enough for every
        packet to leave and every link to open again.
        """
        for packet in self.packets:
            if not packet.settled:
                packet.settled = True
                self._count(packet)
        self.link_pending = [False] * NUM_PIPES

    # Resets

    def fabric_reset(self):
        """Apply a fabric reset with the pipe resets released."""
        for packet in self._unsettled():
            self._widen(packet, packet.outcomes + [Outcome(Fate.LOST)]
                        + [self._cut(outcome) for outcome in packet.outcomes
                           if outcome.fate == Fate.DELIVER])
        self.settle()
        self.link_pending = [True] * NUM_PIPES
        self.sessions = [Session() for _ in range(NUM_SESSIONS)]
        for counter in (self._src_packets, self._src_session_drops,
                        self._pipe_dropped, self._pipe_truncated):
            for value in counter:
                value[0] = value[1] = 0

    def pipe_reset(self, pipe):
        """Apply a reset of one pipe side with the fabric running."""
        for packet in self._unsettled():
            if packet.tuser.pipe == pipe:
                self._widen(packet, packet.outcomes + [Outcome(Fate.LOST), Outcome(Fate.PIPE_DROP)])
        self.settle()
        self.link_pending[pipe] = True
        for counter in (self._pipe_sent, self._pipe_errors):
            counter[pipe][0] = counter[pipe][1] = 0

    # Results

    def expected(self, pipe):
        """Return the packets that may leave pipe `pipe`, per source in order."""
        streams = {source: [] for source in range(NUM_SOURCES)}
        for packet in self.packets:
            if packet.tuser.pipe == pipe and packet.may(Fate.DELIVER):
                streams[packet.source].append(packet)
        return streams

    def counters(self):
        self.settle()
        return Counters(
            src_packets=[tuple(value) for value in self._src_packets],
            src_session_drops=[tuple(value) for value in self._src_session_drops],
            pipe_sent=[tuple(value) for value in self._pipe_sent],
            pipe_dropped=[tuple(value) for value in self._pipe_dropped],
            pipe_truncated=[tuple(value) for value in self._pipe_truncated],
            pipe_errors=[tuple(value) for value in self._pipe_errors],
        )

    # Helpers

    def _unsettled(self):
        return [packet for packet in self.packets if not packet.settled]

    def _outcomes_for(self, packet, session):
        fields = packet.tuser
        if fields.mirror and not session.valid:
            return [Outcome(Fate.SESSION_DROP)]
        if not self.enable[fields.pipe]:
            return [Outcome(Fate.PIPE_DROP)]
        if fields.mirror:
            output, truncated = mirror_output(packet.payload, session)
            kept = len(output) - session.header_length
            return [Outcome(Fate.DELIVER, output, truncated, kept=kept)]
        return [Outcome(Fate.DELIVER, packet.payload, kept=len(packet.payload))]

    @staticmethod
    def _cut(outcome, truncated=None):
        if outcome.fate != Fate.DELIVER:
            return outcome
        if truncated is None:
            truncated = outcome.truncated
        return Outcome(Fate.DELIVER, outcome.output, truncated, error=True, kept=outcome.kept)

    @staticmethod
    def _widen(packet, outcomes):
        unique = []
        for outcome in outcomes:
            if outcome not in unique:
                unique.append(outcome)
        packet.outcomes = unique

    def _count(self, packet):
        """Add the packet to every counter range it may reach."""
        source = packet.source
        pipe = packet.tuser.pipe
        self._bump(self._src_packets[source], True)

        def share(test):
            hits = [test(outcome) for outcome in packet.outcomes]
            return all(hits), any(hits)

        self._bump(self._src_session_drops[source], *share(lambda o: o.fate == Fate.SESSION_DROP))
        self._bump(self._pipe_dropped[pipe], *share(lambda o: o.fate == Fate.PIPE_DROP))
        self._bump(self._pipe_sent[pipe], *share(lambda o: o.fate == Fate.DELIVER))
        self._bump(self._pipe_truncated[pipe], *share(lambda o: o.fate == Fate.DELIVER and o.truncated))
        self._bump(self._pipe_errors[pipe], *share(lambda o: o.fate == Fate.DELIVER and o.error))

    @staticmethod
    def _bump(value, always, sometimes=None):
        if sometimes is None:
            sometimes = always
        if always:
            value[0] = (value[0] + 1) & COUNTER_MASK
        if sometimes:
            value[1] = (value[1] + 1) & COUNTER_MASK


# Scoreboard

class Scoreboard:
    """Check packets seen on the pipe buses against the model.

    Packets of one source to one pipe must leave in the order sent, packets of
    different sources in any order. A packet seen is matched to the oldest
    waiting packet of a source that it fits, and the packets it passes must be
    ones that were allowed to go missing. Payloads should differ between
    packets in flight, because the bus carries no source number.
    """

    def __init__(self, model):
        self.model = model
        self.position = {}
        self.errors = []

    def observe(self, pipe, data, error=False):
        streams = self.model.expected(pipe)
        choices = []
        for source, stream in streams.items():
            start = self.position.get((pipe, source), 0)
            for index in range(start, len(stream)):
                packet = stream[index]
                if any(self._fits(outcome, data, error) for outcome in packet.outcomes):
                    choices.append((index - start, source, index))
                    break
                if not self._may_vanish(packet):
                    break
        if not choices:
            kind = "error-ended packet" if error else "packet"
            self.errors.append(f"pipe {pipe}: unexpected {kind} of {len(data)} bytes")
            return None
        choices.sort()
        _, source, index = choices[0]
        self.position[(pipe, source)] = index + 1
        return streams[source][index]

    def observe_words(self, pipe, words):
        data, error = packet_from_words(words)
        return self.observe(pipe, data, error)

    def finish(self):
        """Report every packet that had to leave and did not."""
        for pipe in range(NUM_PIPES):
            for source, stream in self.model.expected(pipe).items():
                start = self.position.get((pipe, source), 0)
                for packet in stream[start:]:
                    if not self._may_vanish(packet):
                        self.errors.append(
                            f"pipe {pipe}: packet {packet.number} of source {source} missing")
        return self.errors

    @staticmethod
    def _may_vanish(packet):
        return any(outcome.fate != Fate.DELIVER for outcome in packet.outcomes)

    @staticmethod
    def _fits(outcome, data, error):
        if outcome.fate != Fate.DELIVER or outcome.error != error:
            return False
        if not error:
            return data == outcome.output

        # Take whole words of the packet ahead of its error word
        return outcome.output.startswith(data) and len(data) % WORD_BYTES == 0
