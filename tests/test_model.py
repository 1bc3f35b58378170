import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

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
