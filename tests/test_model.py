import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gen_cases as gc
import rha_model as rm


def locked_model():
    model = rm.RhaModel()
    model.run([rm.marker_words(), rm.marker_words()])
    assert model.state == rm.CONFIRMED
    return model


def words(record):
    return rm.split_lanes(record)


def feed(model, *records):
    results = []
    for record in records:
        results.extend(model.slot(words(record)))
    return results


def set_thresh(bank, value):
    return rm.configuration(bank, rm.REG_THRESH, value)


def counts_of(result):
    return [rm.field(result.value, 79 + 16 * place, 64 + 16 * place) for place in range(4)]


# ORDERING TABLE

def test_back_to_back_one_row_counts_every_activation():
    model = locked_model()
    feed(model, set_thresh(1, 0), *[rm.activation(1, 300)] * 5)
    [result] = feed(model, rm.fail_capture(1, 301, ident=7))
    assert counts_of(result) == [0, 5, 0, 0]
    assert result.ident == 7


def test_one_sram_word_keeps_its_other_counters():
    model = locked_model()
    rows = [400, 401, 402, 403]
    feed(model, set_thresh(2, 0))
    for times, row in enumerate(rows, start=1):
        feed(model, *[rm.activation(2, row)] * times)
    [result] = feed(model, rm.fail_capture(2, 402, ident=3))
    assert counts_of(result) == [1, 2, 4, 0]
    [result] = feed(model, rm.fail_capture(2, 401, ident=4))
    assert counts_of(result) == [0, 1, 3, 4]


def test_fail_capture_sees_the_activation_just_before_it():
    model = locked_model()
    feed(model, set_thresh(0, 0))
    [result] = feed(model, rm.activation(0, 10), rm.fail_capture(0, 11, ident=1))
    assert counts_of(result) == [0, 1, 0, 0]
    assert rm.field(result.value, 28, 25) == 0b0010


def test_refresh_marker_clears_a_count_being_written():
    model = locked_model()
    feed(model, set_thresh(5, 0))
    assert feed(model, rm.activation(5, 20), rm.refresh(1 << 5), rm.fail_capture(5, 21, ident=2)) == []
    [result] = feed(model, rm.activation(5, 20), rm.fail_capture(5, 21, ident=3))
    assert counts_of(result) == [0, 1, 0, 0]


def test_refresh_marker_between_two_fail_captures():
    model = locked_model()
    feed(model, set_thresh(3, 0), rm.activation(3, 50), rm.activation(3, 50))
    before = feed(model, rm.fail_capture(3, 51, ident=8), rm.refresh(0xFF), rm.fail_capture(3, 51, ident=9))
    assert [result.ident for result in before] == [8]
    assert counts_of(before[0]) == [0, 2, 0, 0]


def test_refresh_mask_leaves_other_banks():
    model = locked_model()
    feed(model, set_thresh(4, 0), rm.activation(4, 60), rm.refresh(0xEF))
    [result] = feed(model, rm.fail_capture(4, 61, ident=5))
    assert counts_of(result) == [0, 1, 0, 0]


def test_configuration_write_splits_records_in_flight():
    model = locked_model()
    feed(model, *[rm.activation(6, 70)] * 3)
    results = feed(
        model,
        rm.fail_capture(6, 71, ident=1),
        set_thresh(6, 2),
        rm.fail_capture(6, 71, ident=2),
        set_thresh(6, 3),
        rm.fail_capture(6, 71, ident=3),
    )
    assert [result.ident for result in results] == [2]


def test_select_write_applies_to_later_activations():
    model = locked_model()
    swap = (rm.SELECT_IDENTITY & ~0xFF) | 0x01
    feed(model, set_thresh(7, 0), rm.activation(7, 0b01))
    feed(model, rm.configuration(7, rm.REG_SELECT, swap), rm.activation(7, 0b01))
    assert model.counters[7][0b01] == 1
    assert model.counters[7][0b10] == 1


def test_status_record_follows_its_write():
    model = locked_model()
    model.count_overflow(2)
    [result] = feed(model, rm.configuration(3, rm.REG_THRESH, 9, status=True, ident=0x1234))
    assert result.kind == "status"
    assert rm.field(result.value, 1, 0) == 2
    assert rm.field(result.value, 4, 2) == 3
    assert rm.field(result.value, 31, 16) == 0x1234
    assert rm.field(result.value, 55, 48) == 1
    assert model.thresh[3] == 9


def test_lane_loss_drops_records_until_two_marker_groups():
    model = locked_model()
    feed(model, set_thresh(0, 0), rm.activation(0, 5))
    model.lose_lock()
    assert model.lock_losses == 1
    assert feed(model, rm.fail_capture(0, 6, ident=1)) == []
    model.slot(rm.marker_words())
    assert feed(model, rm.fail_capture(0, 6, ident=2)) == []
    model.slot(rm.marker_words())
    [result] = feed(model, rm.fail_capture(0, 6, ident=3))
    assert result.ident == 3


# COUNTERS AND SCRAMBLER

def test_counter_saturates():
    model = locked_model()
    model.counters[1][99] = 0xFFFE
    feed(model, set_thresh(1, 0xFFFE), rm.activation(1, 99), rm.activation(1, 99))
    [result] = feed(model, rm.fail_capture(1, 100, ident=1))
    assert counts_of(result)[1] == 0xFFFF


def test_rows_outside_the_bank_read_zero():
    model = locked_model()
    feed(model, set_thresh(0, 0), rm.activation(0, 1023), rm.activation(0, 1022), rm.activation(0, 1))
    [result] = feed(model, rm.fail_capture(0, 0, ident=1))
    assert counts_of(result) == [0, 0, 1, 0]
    assert rm.field(result.value, 28, 25) == 0b0100
    [result] = feed(model, rm.fail_capture(0, 1023, ident=2))
    assert counts_of(result) == [0, 1, 0, 0]


def test_scrambler_select_over_nine_drives_zero():
    select = 0xFA_7654_3210
    assert rm.scramble(0x3FF, select, 0) == 0x3FF & ~(0b11 << 8)
    assert rm.scramble(0, rm.SELECT_IDENTITY, 0x2A5) == 0x2A5
    reverse = sum((9 - bit) << (4 * bit) for bit in range(10))
    assert rm.scramble(0b1, reverse, 0) == 1 << 9


def test_mismatched_marker_loses_lock():
    model = locked_model()
    corrupt = rm.marker_words()
    corrupt[2] = rm.FLAG | (rm.MARKER ^ 1)
    model.slot(corrupt)
    assert model.state == rm.SEARCH
    assert model.lock_losses == 1


# STATUS COUNTERS

def test_status_record_places_and_saturates_lane_overflows():
    model = locked_model()
    for lane in range(rm.LANES):
        model.count_overflow(lane, events=lane + 1)
    model.count_overflow(3, events=300)
    [result] = feed(model, rm.configuration(0, 7, 0, status=True, ident=1))
    overflows = [rm.field(result.value, 39 + 8 * lane, 32 + 8 * lane) for lane in range(rm.LANES)]
    assert overflows == [1, 2, 3, 0xFF]


# CASE GENERATOR

def lead_words(case, lane, events):
    """Words that a lane gains on the others over its rate steps, counted from the events."""
    steps = sorted((index, param) for kind, target, _, index, _, param in events
                   if kind == gc.EVENT_CLOCK_PPM and target == 1 << lane)
    lead = 0.0
    for (index, ppm), (following, _) in zip(steps, steps[1:]):
        rate = (1 + ppm * 1e-6) / (1 + case.ppm[lane] * 1e-6)
        words = following - index
        lead += words * (1 - 1 / rate) if lane == 0 else words * (rate - 1)
    return lead


def test_single_overflow_returns_every_lane_to_its_phase():
    for lane in range(rm.LANES):
        case = gc.Case("single", 5, ppm=-300, skew=(2, 5, 0, 3), marker_period=256)
        case.start()
        case.traffic(100)
        before = len(case.events)
        case.single_overflow(lane)
        events = case.events[before:]
        assert abs(lead_words(case, lane, events)) < 1.0
        stops = [target for kind, target, *_ in events if kind == gc.EVENT_CLOCK_STOP]
        assert len(stops) == 1 and stops[0] != 1 << lane
        assert case.model.overflow == [int(other == lane) for other in range(rm.LANES)]


def test_scan_phase_closes_the_lanes_run():
    case = gc.run_lanes()
    first = [index for index, slot in enumerate(case.slots) if slot[2] & gc.ATTR_SCAN]
    assert len(first) == 1
    scan_slots = case.slots[first[0]:]
    assert sum(slot[1] for slot in scan_slots) == case.scan_words
    assert sum(1 for slot in scan_slots if slot[2] & gc.ATTR_PROBE) == 1
    kinds = [entry.status for entry in case.expect[case.scan_expect:]]
    assert kinds == [False, True]


# LOSS-OF-LOCK COUNT

def generated(folder, name):
    return {path.name: path.read_bytes() for path in (folder / name).iterdir()}


def test_release_count_regenerates_the_released_cases(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "LOSS_CYCLES", gc.RELEASE_LOSS_CYCLES)
    released = Path(__file__).resolve().parent / "cases"
    for name in ("skew_slow", "align", "bad_count"):
        gc.RUNS[name]().write(tmp_path)
        assert generated(tmp_path, name) == generated(released, name)


def test_pause_loses_lock_once_per_stop(monkeypatch):
    monkeypatch.setattr(gc, "LOSS_CYCLES", 3)
    case = gc.run_pause()
    stops = [event for event in case.events if event[0] == gc.EVENT_CLOCK_STOP]
    assert [(target, align) for _, target, align, *_ in stops] == [(1, gc.ALIGN_LANE)] * 2
    assert [round(param / gc.word_ps(case.ppm[0])) for *_, param in stops] == [2, 1]
    assert case.model.lock_losses == 2
    assert all(entry.category == gc.EXACT for entry in case.expect)
    added = [rm.field(entry.data, 71, 64) for entry in case.expect if entry.status]
    assert sum(added) == 2 and max(added) == 1


def test_pause_needs_a_count_that_catches_it(monkeypatch):
    monkeypatch.setattr(gc, "LOSS_CYCLES", gc.RELEASE_LOSS_CYCLES)
    try:
        gc.run_pause()
    except AssertionError as error:
        assert "does not catch" in str(error)
    else:
        raise AssertionError("pause was generated for the released count")


def test_short_count_holds_a_marker_behind_the_stall(monkeypatch):
    monkeypatch.setattr(gc, "LOSS_CYCLES", 3)
    case = gc.Case("single", 5, ppm=-300, skew=(2, 5, 0, 3), marker_period=256)
    case.start()
    case.traffic(100)
    before = len(case.events)
    start = case.words
    case.single_overflow(1)
    stall = next(index for kind, _, _, index, _, _ in case.events[before:] if kind == gc.EVENT_CLOCK_STOP)
    markers = []
    position = 0
    for words, repeat, _ in case.slots:
        if words == rm.marker_words() and start <= position < stall + 60:
            markers.append(position)
        position += repeat
    assert len(markers) == 1 and stall - 50 < markers[0] <= stall + 2
    assert case.model.overflow == [0, 1, 0, 0]
