"""Reference model tests."""

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import mmf_model as mmf  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def payload(source, number, length):
    """Make a payload that no other packet of a test shares."""
    head = bytes([0xA0 | source, number & 0xFF, number >> 8 & 0xFF])
    return (head + bytes((number * 7 + index) & 0xFF for index in range(length)))[:length]


def deliver_all(model, board, pipe, skip=None):
    """Show the board every packet of a pipe that may leave, sources interleaved."""
    streams = model.expected(pipe)
    while any(streams.values()):
        for source in sorted(streams):
            if streams[source]:
                packet = streams[source].pop(0)
                if packet is skip:
                    continue
                outcome = next(o for o in packet.outcomes if o.fate == mmf.Fate.DELIVER)
                board.observe(pipe, outcome.output, outcome.error)


# TUSER fields

def test_tuser_fields():
    value = mmf.pack_tuser(pipe=5, session=33, traffic_class=3, mirror=True)
    assert value == 5 | 33 << 3 | 3 << 9 | 1 << 11
    assert mmf.unpack_tuser(value) == mmf.Tuser(5, 33, 3, True)
    with pytest.raises(ValueError):
        mmf.pack_tuser(pipe=8)


# Pipe bus words

def test_bus_words_of_one_byte():
    words = mmf.bus_words(b"\x5a")
    assert words == [mmf.BusWord(data=0x5A, start=True, end=True, empty=31)]


def test_bus_words_are_little_endian_with_empty_on_the_last():
    data = bytes(range(70))
    words = mmf.bus_words(data)
    assert [word.start for word in words] == [True, False, False]
    assert [word.end for word in words] == [False, False, True]
    assert [word.empty for word in words] == [0, 0, 26]
    assert words[0].data & 0xFF == 0
    assert words[1].data >> 248 == 63
    assert mmf.packet_from_words(words) == (data, False)


def test_bus_words_of_a_full_last_word():
    words = mmf.bus_words(bytes(64))
    assert len(words) == 2
    assert words[-1].empty == 0


def test_error_word_data_is_left_out():
    words = mmf.bus_words(bytes(range(40)), error=True)
    assert words[-1].error and not words[0].error
    assert mmf.packet_from_words(words) == (bytes(range(32)), True)


def test_broken_framing_is_refused():
    words = mmf.bus_words(bytes(40))
    with pytest.raises(ValueError):
        mmf.packet_from_words(words[:1])
    with pytest.raises(ValueError):
        mmf.packet_from_words(words[1:])


# Sessions and mirror copies

def test_session_lengths_as_stored():
    entry = mmf.Session(b"\x11" * 40, truncate_length=0x7FFF, header_length=40, valid=True).stored()
    assert entry.header_length == 32
    assert entry.truncate_length == 0x3FFF
    assert len(entry.template) == 32


def test_mirror_copy_gets_header_and_truncation():
    entry = mmf.Session(bytes(range(32)), truncate_length=10, header_length=4, valid=True)
    assert mmf.mirror_output(b"x" * 20, entry) == (bytes(range(4)) + b"x" * 10, True)
    assert mmf.mirror_output(b"x" * 10, entry) == (bytes(range(4)) + b"x" * 10, False)
    uncut = mmf.Session(bytes(32), truncate_length=0, header_length=0, valid=True)
    assert mmf.mirror_output(b"y" * 100, uncut) == (b"y" * 100, False)


# Block model

def test_plain_packets_are_delivered_and_counted():
    model = mmf.MmfModel()
    model.send(0, payload(0, 1, 100), mmf.pack_tuser(2))
    model.send(3, payload(3, 2, 1), mmf.pack_tuser(2, traffic_class=3))
    counters = model.counters()
    assert counters.pipe_sent[2] == (2, 2)
    assert counters.src_packets[0] == (1, 1)
    assert counters.src_packets[3] == (1, 1)
    assert [len(p.outcomes) for p in model.packets] == [1, 1]


def test_mirror_copy_of_invalid_session_is_dropped_at_the_source():
    model = mmf.MmfModel()
    packet = model.send(1, payload(1, 1, 64), mmf.pack_tuser(0, session=9, mirror=True))
    assert packet.outcomes == [mmf.Outcome(mmf.Fate.SESSION_DROP)]
    counters = model.counters()
    assert counters.src_session_drops[1] == (1, 1)
    assert counters.pipe_sent[0] == (0, 0)


def test_mirror_copy_is_truncated_and_counted():
    model = mmf.MmfModel()
    model.commit_session(9, template=b"H" * 32, truncate_length=64, header_length=14)
    packet = model.send(1, payload(1, 1, 1500), mmf.pack_tuser(4, session=9, mirror=True))
    assert packet.outcomes[0].output == b"H" * 14 + payload(1, 1, 1500)[:64]
    counters = model.counters()
    assert counters.pipe_truncated[4] == (1, 1)


def test_disabled_pipe_drops_and_counts():
    model = mmf.MmfModel()
    model.set_enable(6, False)
    model.send(2, payload(2, 1, 10), mmf.pack_tuser(6))
    assert model.counters().pipe_dropped[6] == (1, 1)


def test_enable_change_widens_packets_in_flight():
    model = mmf.MmfModel()
    packet = model.send(2, payload(2, 1, 10), mmf.pack_tuser(6))
    model.set_enable(6, False)
    assert packet.may(mmf.Fate.DELIVER) and packet.may(mmf.Fate.PIPE_DROP)
    counters = model.counters()
    assert counters.pipe_dropped[6] == (0, 1)
    assert counters.pipe_sent[6] == (0, 1)


def test_commit_in_flight_gives_old_or_new_header_never_a_mix():
    model = mmf.MmfModel()
    model.commit_session(3, template=b"A" * 32, truncate_length=0, header_length=8)
    data = payload(1, 1, 40)
    model.send(1, data, mmf.pack_tuser(0, session=3, mirror=True))
    model.commit_session(3, template=b"B" * 32, truncate_length=16, header_length=4)
    for output in (b"A" * 8 + data, b"B" * 4 + data[:16]):
        board = mmf.Scoreboard(model)
        board.observe(0, output)
        assert board.finish() == []
    board = mmf.Scoreboard(model)
    board.observe(0, b"B" * 8 + data)
    assert board.errors


def test_fabric_reset_clears_fabric_side_state_only():
    model = mmf.MmfModel()
    model.commit_session(3, template=b"A" * 32, header_length=8)
    model.send(0, payload(0, 1, 10), mmf.pack_tuser(1))
    model.settle()
    model.set_enable(1, False)
    model.send(0, payload(0, 2, 10), mmf.pack_tuser(1))
    model.settle()
    packet = model.send(0, payload(0, 3, 100), mmf.pack_tuser(1))
    model.fabric_reset()
    assert {outcome.fate for outcome in packet.outcomes} == {mmf.Fate.PIPE_DROP, mmf.Fate.LOST}
    counters = model.counters()
    assert counters.src_packets[0] == (0, 0)
    assert counters.pipe_dropped[1] == (0, 0)
    assert counters.pipe_sent[1] == (1, 1)
    assert model.counters().pipe_truncated[1] == (0, 0)
    assert not model.sessions[3].valid


def test_fabric_reset_lets_a_packet_in_flight_end_with_error():
    model = mmf.MmfModel()
    data = payload(0, 1, 100)
    model.send(0, data, mmf.pack_tuser(1))
    model.fabric_reset()
    board = mmf.Scoreboard(model)
    board.observe(1, data[:64], error=True)
    assert board.finish() == []
    board = mmf.Scoreboard(model)
    board.observe(1, data[:50], error=True)
    assert board.errors
    assert model.counters().pipe_errors[1] == (0, 1)


def test_pipe_reset_clears_that_pipe_only():
    model = mmf.MmfModel()
    model.send(0, payload(0, 1, 10), mmf.pack_tuser(1))
    model.send(0, payload(0, 2, 10), mmf.pack_tuser(2))
    model.settle()
    model.pipe_reset(1)
    counters = model.counters()
    assert counters.pipe_sent[1] == (0, 0)
    assert counters.pipe_sent[2] == (1, 1)
    assert counters.src_packets[0] == (2, 2)


def test_first_packet_after_a_reset_may_be_dropped():
    model = mmf.MmfModel()
    model.pipe_reset(3)
    early = model.send(0, payload(0, 1, 10), mmf.pack_tuser(3))
    model.settle()
    late = model.send(0, payload(0, 2, 10), mmf.pack_tuser(3))
    assert early.may(mmf.Fate.PIPE_DROP)
    assert late.certain and late.may(mmf.Fate.DELIVER)


def test_underrun_ends_a_packet_with_error():
    model = mmf.MmfModel()
    data = payload(2, 1, 200)
    packet = model.send(2, data, mmf.pack_tuser(7))
    model.underrun(packet)
    board = mmf.Scoreboard(model)
    board.observe(7, data[:96], error=True)
    assert board.finish() == []
    assert model.counters().pipe_errors[7] == (1, 1)


def test_counters_wrap_at_32_bits():
    model = mmf.MmfModel()
    model._pipe_sent[0] = [mmf.COUNTER_MASK, mmf.COUNTER_MASK]
    model.send(0, payload(0, 1, 10), mmf.pack_tuser(0))
    assert model.counters().pipe_sent[0] == (0, 0)


def test_packet_sizes_are_checked():
    model = mmf.MmfModel()
    with pytest.raises(ValueError):
        model.send(0, b"", mmf.pack_tuser(0))
    with pytest.raises(ValueError):
        model.send(0, bytes(16384), mmf.pack_tuser(0))


# Scoreboard

def swapped_errors(first_source, second_source):
    """Send two packets to pipe 0 and show the board the second one first."""
    model = mmf.MmfModel()
    first = payload(first_source, 1, 10)
    second = payload(second_source, 2, 10)
    model.send(first_source, first, mmf.pack_tuser(0))
    model.send(second_source, second, mmf.pack_tuser(0))
    board = mmf.Scoreboard(model)
    board.observe(0, second)
    board.observe(0, first)
    return board.finish()


def test_scoreboard_accepts_any_order_across_sources():
    assert swapped_errors(0, 1) == []


def test_scoreboard_refuses_order_swapped_within_a_source():
    assert swapped_errors(0, 0)


def test_scoreboard_reports_duplicates_and_missing_packets():
    model = mmf.MmfModel()
    data = payload(0, 1, 10)
    model.send(0, data, mmf.pack_tuser(0))
    model.send(0, payload(0, 2, 10), mmf.pack_tuser(0))
    board = mmf.Scoreboard(model)
    board.observe(0, data)
    board.observe(0, data)
    errors = board.finish()
    assert any("unexpected" in error for error in errors)
    assert any("missing" in error for error in errors)


def test_scoreboard_lets_a_lost_packet_be_skipped():
    model = mmf.MmfModel()
    model.send(0, payload(0, 1, 10), mmf.pack_tuser(0))
    model.pipe_reset(0)
    model.settle()
    model.send(0, payload(0, 2, 10), mmf.pack_tuser(0))
    board = mmf.Scoreboard(model)
    board.observe(0, payload(0, 2, 10))
    assert board.finish() == []


def test_scoreboard_takes_words():
    model = mmf.MmfModel()
    data = payload(3, 1, 77)
    model.send(3, data, mmf.pack_tuser(5))
    board = mmf.Scoreboard(model)
    assert board.observe_words(5, mmf.bus_words(data)).source == 3
    assert board.finish() == []


# Counterexamples of the protocol models

FATES = {
    "deliver": lambda o: o.fate == mmf.Fate.DELIVER and not o.error,
    "cut": lambda o: o.fate == mmf.Fate.DELIVER and o.error,
    "lost": lambda o: o.fate == mmf.Fate.LOST,
    "pipe drop": lambda o: o.fate == mmf.Fate.PIPE_DROP,
    "session drop": lambda o: o.fate == mmf.Fate.SESSION_DROP,
}


def replay(case):
    model = mmf.MmfModel()
    tags = {}
    for event in case["events"]:
        op = event["op"]
        if op == "send":
            number = len(tags) + 1
            tuser = mmf.pack_tuser(event["pipe"], event.get("session", 0),
                                   event.get("class", 0), event.get("mirror", False))
            data = payload(event["source"], number, event["bytes"])
            tags[event["tag"]] = model.send(event["source"], data, tuser)
        elif op == "session":
            model.commit_session(event["index"], bytes(range(0x40, 0x60)), event["truncate"],
                                 event["header"], event["valid"])
        elif op == "enable":
            model.set_enable(event["pipe"], event["on"])
        elif op == "rate":
            model.switch_rate(event["pipe"], event["slow"])
        elif op == "fabric_reset":
            model.fabric_reset()
        elif op == "pipe_reset":
            model.pipe_reset(event["pipe"])
        elif op == "settle":
            model.settle()
        else:
            raise ValueError(f"unknown event {op}")
    return model, tags


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_counterexample_case(path):
    case = json.loads(path.read_text())
    print(f"case {path.stem}: {case['title']}")
    model, tags = replay(case)

    # Check every packet's allowed fates
    for tag, expected in case["expect"].items():
        fates = {name for name, test in FATES.items() if any(test(o) for o in tags[tag].outcomes)}
        assert fates == set(expected), f"packet {tag}"

    # Deliver what may leave and check the scoreboard accepts it
    board = mmf.Scoreboard(model)
    for pipe in range(mmf.NUM_PIPES):
        deliver_all(model, board, pipe)
    assert board.finish() == []

    # Check that losing a packet that must leave is caught
    certain = [packet for packet in tags.values() if packet.certain and packet.may(mmf.Fate.DELIVER)]
    board = mmf.Scoreboard(model)
    for pipe in range(mmf.NUM_PIPES):
        deliver_all(model, board, pipe, skip=certain[-1])
    assert any("missing" in error for error in board.finish())


def test_every_case_names_its_model_run():
    assert len(CASES) >= 8
    for path in CASES:
        case = json.loads(path.read_text())
        assert case["model"].startswith(("mmf_link.m", "mmf_alloc.m"))
        assert case["finding"]
