# ==============================================================================
# test_engine.py    Error table and event order of the reference model
# ==============================================================================

import random

import pytest

from wetherby_model import (EVENT_ACKNOWLEDGE, EVENT_NACK, EVENT_NONE, EVENT_RESERVED, Beat,
                            Engine, Event, decode_beat, encode_beat, event_beat)

ACK = EVENT_ACKNOWLEDGE
NACK = EVENT_NACK


def beats(count, seed=1):
    generator = random.Random(seed)
    words = [generator.getrandbits(512) for _ in range(count)]
    return [Beat(word, encode_beat(word)) for word in words]


def engine_with(mask=0b11, slots=64):
    engine = Engine(slots)
    engine.tree_masks[0] = mask
    engine.enable = True
    return engine


def event(engine, kind, slot, child):
    entry = engine.slots[slot]
    return Event(kind, child, slot, entry.generation, entry.sequence & 0xFFF)


def send_all(engine, port=0):
    sent = []
    while engine.owed_copies():
        slot, child, _ = engine.owed_copies()[0]
        sent.append(engine.finish_copy(engine.start_copy(slot, child), port))
    return sent

# ------------------------------------------------------------------------------
# Receive and allocation
# ------------------------------------------------------------------------------
def test_lowest_free_slot_and_generation():
    engine = engine_with()
    assert engine.receive_chunk(0, 7, 2, beats(2)) == 0
    assert engine.receive_chunk(0, 8, 2, beats(2)) == 1
    assert engine.slots[0].generation == 1
    send_all(engine)
    engine.apply_event(event(engine, ACK, 0, 0))
    engine.apply_event(event(engine, ACK, 0, 1))
    assert not engine.slots[0].allocated
    assert engine.receive_chunk(0, 9, 1, beats(1)) == 0
    assert engine.slots[0].generation == 2


def test_disabled_or_full_refuses():
    engine = engine_with(slots=32)
    engine.enable = False
    assert engine.receive_chunk(0, 0, 1, beats(1)) is None
    engine.enable = True
    for number in range(32):
        assert engine.receive_chunk(0, number, 1, beats(1)) == number
    assert engine.receive_chunk(0, 32, 1, beats(1)) is None


def test_copies_carry_payload_and_sideband():
    engine = engine_with(mask=0b101)
    payload = beats(3)
    engine.receive_chunk(0, 0x1234, 3, payload)
    copies = send_all(engine, port=1)
    assert sorted(copy.child for copy in copies) == [0, 2]
    for copy in copies:
        assert (copy.slot, copy.generation, copy.sequence, copy.length) == (0, 1, 0x1234, 3)
        assert [(b.tdata, b.tcheck) for b in copy.beats] == [(b.tdata, b.tcheck) for b in payload]
        assert [b.tlast for b in copy.beats] == [False, False, True]
        assert not any(b.terror for b in copy.beats) and not copy.replay
    assert engine.counters["TX1_COPIES"] == 2

# ------------------------------------------------------------------------------
# Error table
# ------------------------------------------------------------------------------
def test_empty_child_mask_frees_at_once():
    engine = engine_with(mask=0)
    assert engine.receive_chunk(0, 0, 2, beats(2)) == 0
    assert not engine.slots[0].allocated and not engine.owed_copies()
    assert engine.counters["RX_CHUNKS"] == 1


@pytest.mark.parametrize("length, count", [(3, 2), (2, 3), (0, 1), (17, 17), (5, 20)])
def test_framing_error_marks_last_beat(length, count):
    engine = engine_with(mask=0b1)
    engine.receive_chunk(0, 0, length, beats(count))
    stored = min(count, engine.beats_per_slot)
    copy = send_all(engine)[0]
    assert len(copy.beats) == stored
    assert [b.terror for b in copy.beats] == [False] * (stored - 1) + [True]
    assert engine.counters["BAD_CHUNKS"] == 1
    assert not engine.slots[0].allocated


def test_single_error_corrected_at_ingress():
    engine = engine_with(mask=0b1)
    payload = beats(1)
    damaged = Beat(payload[0].tdata ^ (1 << 5), payload[0].tcheck)
    engine.receive_chunk(0, 0, 1, [damaged])
    copy = send_all(engine)[0]
    assert (copy.beats[0].tdata, copy.beats[0].tcheck) == (payload[0].tdata, payload[0].tcheck)
    assert engine.counters["IN_CORRECTED"] == 1
    assert engine.counters["EG_CORRECTED"] == 0


def test_double_error_at_ingress_is_sent_once_with_terror():
    engine = engine_with(mask=0b11)
    payload = beats(2)
    damaged = Beat(payload[1].tdata ^ 0b11, payload[1].tcheck)
    engine.receive_chunk(0, 0, 2, [payload[0], damaged])
    assert engine.counters["IN_UNCORRECTABLE"] == 1 and engine.counters["BAD_CHUNKS"] == 1
    copies = send_all(engine)
    assert len(copies) == 2
    for copy in copies:
        assert [b.terror for b in copy.beats] == [False, True]
        assert (copy.beats[1].tdata, copy.beats[1].tcheck) == (damaged.tdata, damaged.tcheck)
    assert engine.counters["EG_UNCORRECTABLE"] == 2
    assert not engine.slots[0].allocated


def test_nack_on_bad_chunk_is_dropped():
    engine = engine_with(mask=0b11)
    damaged = beats(1)[0]
    engine.receive_chunk(0, 0, 1, [Beat(damaged.tdata ^ 0b11, damaged.tcheck)])
    copy = engine.start_copy(0, 0)
    assert engine.apply_event(event(engine, NACK, 0, 0)) == "dropped"
    engine.finish_copy(copy, 0)
    send_all(engine)
    assert not engine.slots[0].allocated and engine.counters["REPLAYS"] == 0


def test_injected_double_error_found_at_egress():
    engine = engine_with(mask=0b1)
    engine.arm_inject(3, 9)
    payload = beats(1)
    engine.receive_chunk(0, 0, 1, payload)
    copy = send_all(engine)[0]
    assert copy.beats[0].terror
    assert copy.beats[0].tdata == payload[0].tdata ^ (1 << 3) ^ (1 << 9)
    assert engine.counters["EG_UNCORRECTABLE"] == 1 and engine.counters["BAD_CHUNKS"] == 1


# An uncorrectable lane leaves with its check bits as stored, so that the
# receiver of the copy finds the error again.
def test_uncorrectable_lane_leaves_with_stored_check_bits():
    engine = engine_with(mask=0b1)
    engine.arm_inject(512, 513)
    payload = beats(1)
    engine.receive_chunk(0, 0, 1, payload)
    beat = send_all(engine)[0].beats[0]
    assert beat.terror and beat.tdata == payload[0].tdata
    assert beat.tcheck == payload[0].tcheck ^ 0b11
    assert decode_beat(beat.tdata, beat.tcheck)[3] == 1

# ------------------------------------------------------------------------------
# Events
# ------------------------------------------------------------------------------
def test_nack_owes_a_replay_served_first():
    engine = engine_with(mask=0b11)
    engine.receive_chunk(0, 0, 1, beats(1))
    engine.receive_chunk(0, 1, 1, beats(1, seed=2))
    send_all(engine)
    engine.receive_chunk(0, 2, 1, beats(1, seed=3))
    assert engine.apply_event(event(engine, NACK, 1, 1)) == "applied"
    assert engine.owed_copies()[0] == (1, 1, True)
    copy = engine.finish_copy(engine.start_copy(1, 1), 0)
    assert copy.replay and engine.counters["REPLAYS"] == 1


def test_nack_while_copy_in_flight_changes_nothing():
    engine = engine_with(mask=0b1)
    engine.receive_chunk(0, 0, 1, beats(1))
    copy = engine.start_copy(0, 0)
    assert engine.apply_event(event(engine, NACK, 0, 0)) == "applied"
    engine.finish_copy(copy, 0)
    assert engine.owed_copies() == []


def test_acknowledge_during_copy_keeps_slot_until_copy_ends():
    engine = engine_with(mask=0b1)
    engine.receive_chunk(0, 0, 1, beats(1))
    copy = engine.start_copy(0, 0)
    assert engine.apply_event(event(engine, ACK, 0, 0)) == "applied"
    assert engine.slots[0].allocated
    engine.finish_copy(copy, 0)
    assert not engine.slots[0].allocated


@pytest.mark.parametrize("first, second, outcome, pending, owed", [
    (ACK, NACK, ("applied", "dropped"), False, False),
    (NACK, ACK, ("applied", "applied"), False, False),
    (ACK, ACK, ("applied", "dropped"), False, False),
    (NACK, NACK, ("applied", "applied"), True, True),
])
def test_two_events_on_one_child_in_one_beat(first, second, outcome, pending, owed):
    engine = engine_with(mask=0b11)
    engine.receive_chunk(0, 0, 1, beats(1))
    send_all(engine)
    word = event_beat(event(engine, first, 0, 1), event(engine, second, 0, 1))
    assert engine.apply_event_beat(word) == outcome
    assert bool(engine.slots[0].pending & 0b10) == pending
    assert bool(engine.slots[0].owed & 0b10) == owed


def test_two_acknowledges_free_the_slot_in_one_beat():
    engine = engine_with(mask=0b11)
    engine.receive_chunk(0, 0, 1, beats(1))
    send_all(engine)
    word = event_beat(event(engine, ACK, 0, 0), event(engine, ACK, 0, 1))
    assert engine.apply_event_beat(word) == ("applied", "applied")
    assert not engine.slots[0].allocated


def test_dropped_events():
    engine = engine_with(mask=0b11)
    engine.receive_chunk(0, 5, 1, beats(1))
    send_all(engine)
    current = event(engine, ACK, 0, 0)
    cases = [
        Event(ACK, 0, 0, current.generation + 1, current.sequence),
        Event(ACK, 0, 0, current.generation, current.sequence + 1),
        Event(ACK, 2, 0, current.generation, current.sequence),
        Event(ACK, 0, 1, 0, 0),
        Event(ACK, 0, 100, 0, 0),
        Event(EVENT_RESERVED, 0, 0, current.generation, current.sequence),
    ]
    for case in cases:
        assert engine.apply_event(case) == "dropped", case
    assert engine.apply_event(Event(EVENT_NONE, 0, 0, 0, 0)) == "ignored"
    assert engine.counters["EV_DROPPED"] == len(cases)
    assert engine.counters["EV_APPLIED"] == 0


def test_stale_acknowledge_after_reuse_is_dropped():
    engine = engine_with(mask=0b1)
    engine.receive_chunk(0, 3, 1, beats(1))
    send_all(engine)
    stale = event(engine, ACK, 0, 0)
    engine.apply_event(stale)
    engine.receive_chunk(0, 3, 1, beats(1))
    assert engine.apply_event(stale) == "dropped"
    assert engine.slots[0].pending == 0b1


def test_event_word_layout():
    word = Event(NACK, 5, 0x41, 0xA5, 0x123).encode()
    assert word == (2 << 30) | (5 << 27) | (0x41 << 20) | (0xA5 << 12) | 0x123
    assert Event.decode(word) == Event(NACK, 5, 0x41, 0xA5, 0x123)


def test_core_reset_restarts_generations_and_disables():
    engine = engine_with(mask=0b1)
    engine.receive_chunk(0, 0, 1, beats(1))
    engine.core_reset()
    assert not engine.enable and engine.slots_used() == 0
    assert engine.slots[0].generation == 0
    assert all(value == 0 for value in engine.counters.values())
