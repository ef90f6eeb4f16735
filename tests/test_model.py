"""Checks of the reference model against formulas worked out directly from the interface specification."""

import filecmp
import pathlib
import random
import re
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import monohull_model as mm  # noqa: E402
from monohull_model import (COMMIT, CONTROL, COV_BASE, DEADLINE, ID, L_BASE, LATE_RECORDS, MEAN_BASE,  # noqa: E402
                            OUT_OF_WINDOW, SETUP, SHOTS_CLOSED, STATUS, THRESHOLD, TIMING_ORDER, TIMING_OVERRUN,
                            group_address, pack_factor_word, setup_value, triangle_index)

CENTER = 16384


def fresh(revision="A0", num_groups=gen_cases.NUM_GROUPS):
    model = mm.MonohullModel(num_groups, revision)
    model.wait(300)
    return model


def factor_from_rows(rows):
    factor = [0] * 36
    for i, row in enumerate(rows):
        for j, value in enumerate(row[:i + 1]):
            factor[triangle_index(i, j)] = value
    return factor


def load(model, group, factor, threshold, source_a, source_b, shift, update_shift=4, control=1, mean=None):
    address = group_address(group, 0)
    for word in range(9):
        model.write(address + L_BASE + word, pack_factor_word(factor, word))
    model.write(address + THRESHOLD, threshold)
    model.write(address + SETUP, setup_value(source_a, source_b, shift, update_shift))
    for index, value in enumerate(mean if mean is not None else [256 * CENTER] * 8):
        model.write(address + MEAN_BASE + index, value)
    model.write(address + COMMIT, 1)
    model.write(address + CONTROL, control)


def features_from(d):
    return [CENTER + value for value in d[:4]], [CENTER + value for value in d[4:]]


def close_one(model, pulse_id, records, deadline=4):
    """Announces pulse_id, sends its records, then the shots that make it due; returns its veto word."""
    start = len(model.veto_words)
    model.shot(pulse_id, 32)
    for source, features in records.items():
        model.record(source // 4, source, pulse_id, features)
    for offset in range(1, deadline + 1):
        model.shot(pulse_id + offset, 32)
    words = [word for word in model.veto_words[start:] if word & mm.MASK48 == pulse_id]
    assert len(words) == 1
    return words[0]


def scored_through_model(factor, d, shift, threshold, revision="A0"):
    model = fresh(revision)
    model.write(DEADLINE, 4)
    load(model, 0, factor, threshold, 0, 1, shift, control=3)
    features_a, features_b = features_from(d)
    word = close_one(model, 1000, {0: features_a, 1: features_b})
    return model, word


def quadratic_form(precision, d):
    return sum(d[a] * precision[a][b] * d[b] for a in range(len(d)) for b in range(len(d)))


def precision_of(rows):
    size = len(rows)
    return [[sum(rows[a][k] * rows[b][k] for k in range(size)) for b in range(size)] for a in range(size)]


def veto_bit(word, group=0):
    return (word >> (48 + group)) & 1


def missing_bit(word, group=0):
    return (word >> (56 + group)) & 1


# scoring
def test_interface_example_scores():
    rows = [[1, 0], [1, 1]]
    precision = precision_of(rows)
    assert precision == [[1, 1], [1, 2]]
    factor = factor_from_rows(rows + [[0] * 8] * 6)
    for d2, y_expected, score in (((0, 1), [1, 1], 2), ((1, 0), [1, 0], 1)):
        d = list(d2) + [0] * 6
        y = mm.project(factor, d, 0)
        assert y[:2] == y_expected and y[2:] == [0] * 6
        assert mm.accumulate(y) == (score, False)
        assert quadratic_form(precision, list(d2)) == score

    # score > THRESHOLD with THRESHOLD = 1
    _, word = scored_through_model(factor, [0, 1, 0, 0, 0, 0, 0, 0], 0, 1)
    assert veto_bit(word) == 1 and missing_bit(word) == 0
    _, word = scored_through_model(factor, [1, 0, 0, 0, 0, 0, 0, 0], 0, 1)
    assert veto_bit(word) == 0


def test_random_factor_matches_quadratic_form():
    rng = random.Random(11)
    for trial in range(300):
        shift = rng.randrange(6)
        small = [[rng.randint(-40, 40) if j < i else (rng.randint(1, 40) if j == i else 0) for j in range(8)]
                 for i in range(8)]
        rows = [[value << shift for value in row] for row in small]
        d = [rng.randint(-60, 60) for _ in range(8)]
        form = quadratic_form(precision_of(rows), d)
        assert form % (1 << (2 * shift)) == 0
        expected = form >> (2 * shift)
        assert expected < 1 << 32
        y = mm.project(factor_from_rows(rows), d, shift)
        assert all(abs(value) < 32767 for value in y)
        assert mm.accumulate(y) == (expected, False)
        if trial % 30 == 0 and expected > 0:
            _, word = scored_through_model(factor_from_rows(rows), d, shift, expected - 1)
            assert veto_bit(word) == 1
            _, word = scored_through_model(factor_from_rows(rows), d, shift, expected)
            assert veto_bit(word) == 0


def test_shift_rounds_toward_minus_infinity():
    factor = factor_from_rows([[1 if i == j else 0 for j in range(8)] for i in range(8)])
    assert mm.project(factor, [-1] + [0] * 7, 1)[0] == -1
    assert mm.project(factor, [1] + [0] * 7, 1)[0] == 0
    assert mm.project(factor, [-3] + [0] * 7, 1)[0] == -2
    _, word = scored_through_model(factor, [-1] + [0] * 7, 1, 0)
    assert veto_bit(word) == 1
    _, word = scored_through_model(factor, [1] + [0] * 7, 1, 0)
    assert veto_bit(word) == 0


def test_deviation_saturates_not_wraps():
    # R8: d1 = 32,000, L11 = 8,192 and s = 12 give 64,000
    factor = [0] * 36
    factor[triangle_index(1, 1)] = 8192
    d = [0, 32000, 0, 0, 0, 0, 0, 0]
    y = mm.project(factor, d, 12)
    assert y[1] == 32767
    assert mm.accumulate(y) == (32767 * 32767, False)
    wrapped = 64000 - 65536
    assert wrapped * wrapped <= 10 ** 9 < 32767 * 32767

    mean = [256 * 200] * 8
    model = fresh()
    model.write(DEADLINE, 4)
    load(model, 0, factor, 10 ** 9, 0, 1, 12, control=3, mean=mean)
    word = close_one(model, 500, {0: [200, 32200, 200, 200], 1: [200] * 4})
    assert veto_bit(word) == 1
    assert mm.project(factor, [0, -32000] + [0] * 6, 12)[1] == -32768


def test_sum_before_shift_is_exact():
    factor = [0] * 36
    for i in range(8):
        for j in range(i + 1):
            factor[triangle_index(i, j)] = 32767 if i == j else -32768
    d = [16383] + [-16384] * 7
    column_sum = 32767 * 16383 + 32768 * 16384 * 7
    assert column_sum > 1 << 31
    assert mm.project(factor, d, 15)[0] == 32767
    assert mm.project(factor, d, 15)[7] == (32767 * -16384) >> 15 == -16384


def test_overflow_wraps_and_sets_status():
    factor = [0] * 36
    for i in range(8):
        factor[triangle_index(i, i)] = 8192
    d = [-30000] * 4 + [5, 0, 0, 0]
    y = mm.project(factor, d, 12)
    assert y == [-32768] * 4 + [10, 0, 0, 0]
    total = 4 * 32768 * 32768 + 100
    assert total >= 1 << 32
    assert mm.accumulate(y) == (total - (1 << 32), True)

    # x = 0 against a mean of 16,384 gives y = -32,768 without saturation
    d = [-CENTER] * 4 + [5, 0, 0, 0]
    assert mm.accumulate(mm.project(factor, d, 12)) == (100, True)
    for revision, expected_veto in (("A0", 0), ("B0", 1)):
        model, word = scored_through_model(factor, d, 12, 10 ** 6, revision)
        assert veto_bit(word) == expected_veto
        model.wait(64)
        assert model.read(STATUS) >> 8 & 0xFF == 0x01
        model.write(STATUS, 1 << 8)
        assert model.read(STATUS) >> 8 & 0xFF == 0


def test_overflow_ignored_for_missing_source():
    factor = [0] * 36
    for i in range(8):
        factor[triangle_index(i, i)] = 8192
    model = fresh("B0")
    model.write(DEADLINE, 4)
    load(model, 0, factor, 10 ** 6, 0, 1, 12, control=3)
    word = close_one(model, 300, {0: [0] * 4})
    assert veto_bit(word) == 1 and missing_bit(word) == 1
    model.wait(64)
    assert model.read(STATUS) >> 8 & 0xFF == 0


# statistics
def test_statistics_update_formula():
    model = fresh()
    model.write(DEADLINE, 4)
    factor = [0] * 36
    mean = [256 * 1000 + 77, 256 * 5, 256 * 30000, 0, 256 * 20, 256 * 20, 256 * 20, 256 * 20]
    load(model, 0, factor, 0, 0, 1, 0, update_shift=2, mean=mean)
    base = group_address(0, 0)
    model.write(base + COV_BASE + triangle_index(1, 0), 10)
    model.write(base + COV_BASE + triangle_index(0, 0), -(1 << 31) + 1)
    x = [3, 32767, 0, 0, 20, 21, 19, 20]
    close_one(model, 42, {0: x[:4], 1: x[4:]})
    model.wait(64)

    # d uses the mean before the update
    d = [3 - 1000, 32767 - 5, 0 - 30000, 0, 0, 1, -1, 0]
    for i in range(8):
        assert model.read(base + MEAN_BASE + i) == mean[i] + (256 * x[i] - mean[i]) // 4
    assert model.read(base + MEAN_BASE + 0) == 256 * 1000 + 77 + (768 - 256000 - 77) // 4
    c10 = 10 + (d[1] * d[0] - 10) // 4
    assert model.read(base + COV_BASE + triangle_index(1, 0)) == c10 & mm.MASK32
    c00 = -(1 << 31) + 1 + (d[0] * d[0] + (1 << 31) - 1) // 4
    assert model.read(base + COV_BASE) == c00 & mm.MASK32
    c66 = 0 + (1 - 0) // 4
    assert model.read(base + COV_BASE + triangle_index(6, 6)) == c66 == 0
    c65 = (d[6] * d[5]) // 4
    assert c65 == -1
    assert model.read(base + COV_BASE + triangle_index(6, 5)) == 0xFFFF_FFFF


def statistics_of(model, group):
    base = group_address(group, 0)
    return ([model.read(base + MEAN_BASE + i) for i in range(8)] +
            [model.read(base + COV_BASE + k) for k in range(36)])


def test_missing_source_leaves_statistics():
    model = fresh()
    model.write(DEADLINE, 4)
    load(model, 0, [0] * 36, 0, 0, 1, 0, update_shift=1)
    model.wait(64)
    before = statistics_of(model, 0)
    word = close_one(model, 10, {0: [100, 200, 300, 400]})
    assert veto_bit(word) == 1 and missing_bit(word) == 1
    model.wait(64)
    assert statistics_of(model, 0) == before
    word = close_one(model, 20, {1: [100, 200, 300, 400]})
    assert missing_bit(word) == 1
    model.wait(64)
    assert statistics_of(model, 0) == before
    word = close_one(model, 30, {0: [100, 200, 300, 400], 1: [5, 6, 7, 8]})
    assert missing_bit(word) == 0
    model.wait(64)
    assert statistics_of(model, 0) != before


def test_freeze_stops_updates_but_not_scoring():
    model = fresh()
    model.write(DEADLINE, 4)
    factor = [0] * 36
    factor[0] = 1
    load(model, 0, factor, 0, 0, 1, 0, update_shift=1, control=3)
    model.wait(64)
    assert model.read(group_address(0, CONTROL)) == 0x303
    before = statistics_of(model, 0)
    word = close_one(model, 10, {0: [100, 200, 300, 400], 1: [5, 6, 7, 8]})
    assert veto_bit(word) == 1
    model.wait(64)
    assert statistics_of(model, 0) == before
    model.write(group_address(0, CONTROL), 1)
    assert model.read(group_address(0, CONTROL)) == 0x101
    close_one(model, 20, {0: [100, 200, 300, 400], 1: [5, 6, 7, 8]})
    model.wait(64)
    assert statistics_of(model, 0) != before


# shots and records
def announce_run(model, first, count, sources=(0, 1), gap=32):
    for pulse_id in range(first, first + count):
        model.shot(pulse_id, gap)
        for source in sources:
            model.record(source // 4, source, pulse_id, [CENTER] * 4)


def test_pulse_id_jump():
    model = fresh()
    load(model, 0, [0] * 36, 0, 0, 1, 0)
    announce_run(model, 100, 12)
    assert [word & mm.MASK48 for word in model.veto_words] == [100, 101, 102, 103]

    # early record for 113, which is then passed over
    model.record(1, 5, 113, [1, 2, 3, 4])
    assert model.held_records() == 1
    model.shot(5000, 32)
    assert [word & mm.MASK48 for word in model.veto_words] == list(range(100, 112))
    assert model.held_records() == 0
    for source in (0, 1):
        model.record(source // 4, source, 5000, [CENTER] * 4)
    announce_run(model, 5001, 8)
    model.sync()
    assert model.read(LATE_RECORDS) == 1
    words = model.veto_words[12:]
    assert words[0] & mm.MASK48 == 5000
    assert all(missing_bit(word) == 0 for word in model.veto_words)
    assert all(word & mm.MASK48 != 113 for word in model.veto_words)
    assert 113 not in model.entries


def test_late_record_after_close():
    model = fresh("B0")
    load(model, 0, [0] * 36, 0, 0, 1, 0)
    announce_run(model, 100, 9)
    model.record(0, 0, 100, [1, 2, 3, 4])
    model.record(0, 1, 104, [1, 2, 3, 4])
    model.sync()
    assert model.read(LATE_RECORDS) == 1
    assert model.read(STATUS) >> 16 & 1 == 1
    model.write(STATUS, 1 << 16)
    assert model.read(STATUS) >> 16 & 1 == 0

    model_a0 = fresh("A0")
    announce_run(model_a0, 100, 9)
    model_a0.record(0, 0, 100, [1, 2, 3, 4])
    model_a0.sync()
    assert model_a0.read(LATE_RECORDS) == 1
    assert model_a0.read(STATUS) >> 16 & 1 == 0


def test_window_edges():
    model = fresh()
    load(model, 0, [0] * 36, 0, 0, 1, 0)
    announce_run(model, 100, 4)
    model.record(2, 9, 103 + 256, [1, 1, 1, 1])
    model.sync()
    assert model.read(OUT_OF_WINDOW) == 1
    model.record(0, 0, 103 + 255, [1, 1, 1, 1])
    assert model.held_records() == 1
    model.sync()
    model.shot(103 + 255, 32)
    assert model.held_records() == 0
    model.record(0, 1, 358, [2, 2, 2, 2])
    announce_run(model, 359, 8)
    model.sync()
    word = [word for word in model.veto_words if word & mm.MASK48 == 358][0]
    assert missing_bit(word) == 0
    assert model.read(OUT_OF_WINDOW) == 1 and model.read(LATE_RECORDS) == 0


def test_records_held_until_first_announcement():
    model = fresh()
    load(model, 0, [0] * 36, 0, 0, 1, 0)
    model.record(0, 0, 1000, [1, 1, 1, 1])
    model.record(1, 7, 990, [1, 1, 1, 1])
    model.record(2, 8, 1000 + 300, [1, 1, 1, 1])
    model.sync()
    assert model.held_records() == 3
    assert model.read(LATE_RECORDS) == 0 and model.read(OUT_OF_WINDOW) == 0
    model.shot(1000, 0)
    model.record(0, 1, 1000, [1, 1, 1, 1])
    announce_run(model, 1001, 8)
    model.sync()
    assert model.read(LATE_RECORDS) == 1 and model.read(OUT_OF_WINDOW) == 1
    assert missing_bit(model.veto_words[0]) == 0


def test_second_record_replaces_first_on_one_link():
    model = fresh()
    model.write(DEADLINE, 4)
    factor = [0] * 36
    factor[0] = 1
    load(model, 0, factor, 0, 0, 1, 0, control=3)
    model.shot(10, 32)
    model.record(0, 0, 10, [CENTER + 5] * 4)
    model.record(0, 0, 10, [CENTER] * 4)
    model.record(0, 1, 10, [CENTER] * 4)
    announce_run(model, 11, 4, sources=())
    assert veto_bit(model.veto_words[0]) == 0
    with pytest.raises(mm.Unspecified):
        model.record(1, 0, 14, [CENTER] * 4)
        model.record(2, 0, 14, [CENTER] * 4)


def test_queue_overrun():
    model = fresh()
    model.write(DEADLINE, 31)
    for pulse_id in range(1, 36):
        model.shot(pulse_id, 8)
    assert model.counters[TIMING_OVERRUN] == 2
    model.wait(200)
    model.shot(200, 32)
    model.wait(1100)
    assert model.read(TIMING_OVERRUN) == 2
    closed = [word & mm.MASK48 for word in model.veto_words]
    assert 34 not in closed and 35 not in closed
    assert closed == list(range(1, 34))
    assert model.read(SHOTS_CLOSED) == 33


def test_queue_full_near_a_close_is_left_open():
    model = fresh()
    model.write(DEADLINE, 31)
    with pytest.raises(mm.Unspecified):
        for pulse_id in range(1, 37):
            model.shot(pulse_id, 8)


def test_timing_order():
    model = fresh()
    announce_run(model, 100, 5, sources=())
    model.shot(104, 32)
    model.shot(50, 32)
    assert model.queue == [100, 101, 102, 103, 104]
    model.shot(105, 32)
    model.wait(64)
    assert model.read(TIMING_ORDER) == 2
    assert model.last_announced == 105


def test_deadline_zero_acts_as_one():
    model = fresh()
    model.write(DEADLINE, 0)
    assert model.read(DEADLINE) == 0
    model.shot(10, 32)
    assert model.veto_words == []
    model.shot(11, 32)
    assert [word & mm.MASK48 for word in model.veto_words] == [10]
    model.shot(15, 32)
    assert [word & mm.MASK48 for word in model.veto_words] == [10, 11]


def test_counters_saturate():
    model = fresh()
    model.write(DEADLINE, 1)
    for pulse_id in range(1, 65540):
        model.shot(pulse_id, 32)
    model.wait(64)
    assert len(model.veto_words) == 65538
    assert model.read(SHOTS_CLOSED) == 0xFFFF


# configuration sets
def test_commit_applies_before_next_close():
    model = fresh()
    model.write(DEADLINE, 4)
    factor = [0] * 36
    factor[0] = 1
    load(model, 0, factor, 1000, 0, 1, 0, control=3)
    records = {0: [CENTER + 10] * 4, 1: [CENTER] * 4}
    assert veto_bit(close_one(model, 100, records)) == 0
    model.write(group_address(0, THRESHOLD), 0)
    assert model.read(group_address(0, THRESHOLD)) == 0
    assert veto_bit(close_one(model, 200, records)) == 0
    model.write(group_address(0, COMMIT), 1)
    model.wait(64)
    assert model.read(group_address(0, COMMIT)) == 0
    assert veto_bit(close_one(model, 300, records)) == 1


def test_disabled_group_loaded_then_enabled():
    model = fresh()
    model.write(DEADLINE, 4)
    records = {2: [CENTER + 10] * 4, 3: [CENTER] * 4}
    word = close_one(model, 100, records)
    assert (word >> 48) == 0
    factor = [0] * 36
    factor[0] = 1
    load(model, 1, factor, 0, 2, 3, 0, control=0)
    word = close_one(model, 200, records)
    assert (word >> 48) == 0
    model.write(group_address(1, CONTROL), 1)
    word = close_one(model, 300, records)
    assert veto_bit(word, 1) == 1 and missing_bit(word, 1) == 0 and veto_bit(word, 0) == 0
    word = close_one(model, 400, {2: [CENTER] * 4})
    assert missing_bit(word, 1) == 1


def test_veto_word_packing():
    model = fresh(num_groups=3)
    model.write(DEADLINE, 4)
    for group in range(3):
        model.write(group_address(group, SETUP), setup_value(group, group + 1, 0, 0))
        model.write(group_address(group, COMMIT), 1)
        model.write(group_address(group, CONTROL), 1)
    word = close_one(model, 0xABCD_1234_5678, {1: [1] * 4})
    assert word & mm.MASK48 == 0xABCD_1234_5678
    assert word >> 48 & 0xFF == 0b111
    assert word >> 56 == 0b111
    word = close_one(model, 0xABCD_1234_5700, {0: [1] * 4, 1: [1] * 4, 2: [1] * 4})
    assert word >> 48 == 0b100 << 8 | 0b100


# registers
@pytest.mark.parametrize("num_groups", [3, 8])
def test_register_map(num_groups):
    model = fresh(num_groups=num_groups)
    last = num_groups - 1
    assert model.read(ID) == 0x4D48_0000 | num_groups
    assert model.read(DEADLINE) == 8
    assert model.read(STATUS) == 0x1
    model.write(DEADLINE, 0xFFFF_FFFF_FFFF_FFE5)
    assert model.read(DEADLINE) == 5
    model.write(ID, 0)
    assert model.read(ID) == 0x4D48_0000 | num_groups
    model.write(SHOTS_CLOSED, 7)
    assert model.read(SHOTS_CLOSED) == 0
    model.write(STATUS, (1 << 64) - 1)
    assert model.read(STATUS) == 0x1
    for address in (0x0003, 0x000F, 0x0016, 0x001C, 0x0FFF, group_address(0, 0x09), group_address(0, 0x14),
                    group_address(0, 0x28), group_address(0, 0x64), group_address(num_groups, 0),
                    group_address(num_groups, CONTROL), 0x1800, 0xFFFF):
        model.write(address, (1 << 64) - 1)
        assert model.read(address) == 0
    base = group_address(last, 0)
    model.write(base + L_BASE + 8, 0x8000_7FFF_FFFF_0001)
    assert model.read(base + L_BASE + 8) == 0x8000_7FFF_FFFF_0001
    assert model.groups[last].shadow_factor[32:36] == [1, -1, 32767, -32768]
    model.write(base + THRESHOLD, 0xFFFF_FFFF_1234_5678)
    assert model.read(base + THRESHOLD) == 0x1234_5678
    model.write(base + SETUP, 0xFFFF_FFFF_FFFF_ABCD)
    assert model.read(base + SETUP) == 0xABCD
    model.write(base + CONTROL, 0xFFFF_FFFF_FFFF_FCFE)
    model.wait(64)
    assert model.read(base + CONTROL) == 0x202
    model.write(base + MEAN_BASE + 7, (1 << 64) - 1)
    assert model.read(base + MEAN_BASE + 7) == 0x7F_FFFF
    model.write(base + COV_BASE + 35, 0xFFFF_FFFF_8000_0001)
    assert model.read(base + COV_BASE + 35) == 0x8000_0001
    assert model.groups[last].covariance[35] == -(1 << 31) + 1
    assert model.read(group_address(last - 1, L_BASE + 8)) == 0


def test_status_announced_bit():
    model = fresh()
    assert model.read(STATUS) & 0x3 == 0x1
    model.shot(7, 0)
    model.wait(64)
    assert model.read(STATUS) & 0x3 == 0x3


def test_timing_guards():
    model = fresh()
    model.shot(7, 0)
    model.shot(8, 32)
    with pytest.raises(mm.Unspecified):
        model.read(SHOTS_CLOSED)
    model.record(0, 0, 8, [0] * 4)
    with pytest.raises(mm.Unspecified):
        model.read(LATE_RECORDS)
    model.wait(64)
    assert model.read(SHOTS_CLOSED) == 0
    assert model.read(LATE_RECORDS) == 0
    early = mm.MonohullModel()
    with pytest.raises(mm.Unspecified):
        early.shot(1, 0)


# generated cases
def check_replay(folder, num_groups, revision):
    for name in gen_cases.CASE_NAMES:
        operations = mm.read_operations(folder / (name + ".stim.hex"))
        assert operations[-1] == (0, 0)
        model = mm.MonohullModel(num_groups, revision)
        assert model.run(operations) == [], name
        words = mm.read_veto_words(folder / (name + ".veto.hex"))
        assert all(word >> 48 & 0xFF < 1 << num_groups and word >> 56 < 1 << num_groups for word in words), name
        if name == "reload":
            new_words = mm.read_veto_words(folder / "reload.veto_new.hex")
            assert len(model.veto_words) == len(words) == len(new_words)
            switch = next(index for index, (actual, old) in enumerate(zip(model.veto_words, words)) if actual != old)
            assert switch > 0
            assert model.veto_words[switch:] == new_words[switch:]
        else:
            assert model.veto_words == words, name


@pytest.mark.parametrize("revision", ["A0", "B0"])
def test_generated_cases(tmp_path, revision):
    first = tmp_path / "first"
    second = tmp_path / "second"
    gen_cases.generate(str(first), revision)
    gen_cases.generate(str(second), revision)
    names = sorted(path.name for path in first.iterdir())
    assert names == sorted(path.name for path in second.iterdir())
    for name in names:
        assert filecmp.cmp(first / name, second / name, shallow=False), name
        for line in (first / name).read_text().splitlines():
            assert len(line) == 16 and int(line, 16) >= 0
    check_replay(first, gen_cases.NUM_GROUPS, revision)


@pytest.mark.parametrize("num_groups", range(3, 9))
def test_generator_for_every_group_count(tmp_path, num_groups):
    gen_cases.generate(str(tmp_path), "A0", num_groups)
    check_replay(tmp_path, num_groups, "A0")
    assert workload_findings(mm.read_operations(tmp_path / "workload.stim.hex"),
                             mm.read_veto_words(tmp_path / "workload.veto.hex"), num_groups) == []


@pytest.mark.parametrize("revision, folder", [("A0", "."), ("B0", "b0")])
def test_committed_cases_are_current(tmp_path, revision, folder):
    committed = ROOT / "tests" / "cases" / folder
    gen_cases.generate(str(tmp_path), revision)
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(path.name for path in committed.glob("*.hex"))
    for name in generated:
        assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), name


def test_cases_match_rtl_default():
    # the bench cannot override parameters, so the cases must be made for the RTL default
    source = (ROOT / "rtl" / "monohull.sv").read_text()
    default = re.findall(r"parameter\s+int\s+NUM_GROUPS\s*=\s*(\d+)", source)
    assert default == [str(gen_cases.NUM_GROUPS)]
    identity = 0x4D48_0000 | gen_cases.NUM_GROUPS
    for name in ("workload", "config"):
        reads = [value for first, value in mm.read_operations(ROOT / "tests" / "cases" / (name + ".stim.hex"))
                 if first >> 56 == mm.OP_READ and first & 0xFFFF == ID]
        assert reads and all(value == identity for value in reads), name


def workload_findings(operations, words, num_groups):
    """Returns what the workload stimulus lacks of its purpose, as a list of messages."""
    findings = []
    links = {}
    recorded = set()
    gaps = []
    factors = {}
    selects = {}
    for first, second in operations:
        code = first >> 56
        if code == mm.OP_RECORD:
            links.setdefault((first >> 48) & 0xF, set()).add((first >> 52) & 0xF)
            recorded.add(first & mm.MASK48)
        elif code == mm.OP_SHOT:
            gaps.append((first & mm.MASK48, second))
        elif code == mm.OP_WRITE and group_address(0, 0) <= first & 0xFFFF < group_address(num_groups, 0):
            group, offset = divmod((first & 0xFFFF) - group_address(0, 0), 0x100)
            if L_BASE <= offset < L_BASE + 9:
                for n in range(4):
                    factors.setdefault(group, [0] * 36)[4 * (offset - L_BASE) + n] = (second >> (16 * n)) & 0xFFFF
            elif offset == SETUP:
                selects[group] = (second & 0xF, (second >> 4) & 0xF)

    # records of every source on its own link
    if sorted(links) != list(range(16)) or any(links[source] != {source // 4} for source in links):
        findings.append("records do not come from all 16 sources on links 0 to 3")

    # one shot every 32 cycles, then 4.5 MHz
    traffic = [gap for pulse_id, gap in gaps if pulse_id in recorded][1:]
    if len(traffic) < 449 or traffic[:299] != [32] * 299:
        findings.append("fewer than 300 shots at 32 cycles")
    later = traffic[299:]
    if not later or any(gap not in (35, 36) for gap in later) or abs(160 / (sum(later) / len(later)) - 4.5) > 0.02:
        findings.append("the later shots are not at 4.5 MHz")
    if sum(traffic) > 15000:
        findings.append("traffic takes %d cycles" % sum(traffic))

    # groups on varied sources with full factors
    sources = [source for group in range(num_groups) for source in selects.get(group, ())]
    if len(sources) != 2 * num_groups or len(set(sources)) != len(sources):
        findings.append("the groups do not select distinct sources")
    for group in range(num_groups):
        factor = factors.get(group, [0] * 36)
        off_diagonal = [factor[triangle_index(i, j)] for i in range(8) for j in range(i)]
        if not any(off_diagonal):
            findings.append("group %d has a diagonal factor" % group)

    any_veto, per_group, _ = gen_cases.veto_rates(words, num_groups)
    if not 0.10 <= any_veto <= 0.30 or not all(0 < rate < 0.3 for rate in per_group):
        findings.append("veto rate %.3f, per group %s" % (any_veto, per_group))
    return findings


def test_workload_purpose():
    operations = mm.read_operations(ROOT / "tests" / "cases" / "workload.stim.hex")
    words = mm.read_veto_words(ROOT / "tests" / "cases" / "workload.veto.hex")
    assert len(words) >= 450
    assert workload_findings(operations, words, gen_cases.NUM_GROUPS) == []


def test_workload_purpose_check_finds_faults():
    operations = mm.read_operations(ROOT / "tests" / "cases" / "workload.stim.hex")
    words = mm.read_veto_words(ROOT / "tests" / "cases" / "workload.veto.hex")
    groups = gen_cases.NUM_GROUPS
    diagonal = {triangle_index(i, i) for i in range(8)}
    diagonal_words = [sum(0xFFFF << (16 * n) for n in range(4) if 4 * word + n in diagonal) for word in range(9)]

    def keep_diagonal(first, second):
        offset = (first & 0xFFFF) - group_address(1, 0)
        if first >> 56 == mm.OP_WRITE and 0 <= offset < 9:
            return first, second & diagonal_words[offset]
        return first, second

    bad = {
        "source 15 silent": [op for op in operations if not (op[0] >> 56 == mm.OP_RECORD and op[0] >> 48 & 0xF == 15)],
        "slower shots": [(first, 40 if first >> 56 == mm.OP_SHOT and second == 32 else second)
                         for first, second in operations],
        "diagonal group 1": [keep_diagonal(first, second) for first, second in operations],
    }
    for name, changed in bad.items():
        assert workload_findings(changed, words, groups) != [], name
    assert workload_findings(operations, [word | 1 << 48 for word in words], groups) != []
