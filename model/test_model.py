import copy
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mrtt_model as model  # noqa: E402


def gold_by_definition(initial, length):
    x1 = [1] + [0] * 30
    x2 = [(initial >> bit) & 1 for bit in range(31)]
    total = length + 1600
    for n in range(total):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def make_beats(values_by_symbol, tag):
    beats = []
    for re_i, re_q in values_by_symbol:
        re_i = list(re_i) + ([0] if len(re_i) % 2 else [])
        re_q = list(re_q) + ([0] if len(re_q) % 2 else [])
        count = len(re_i) // 2
        for beat in range(count):
            tdata = 0
            for lane in range(2):
                tdata |= (int(re_i[2 * beat + lane]) & 0xFFFF) << (32 * lane)
                tdata |= (int(re_q[2 * beat + lane]) & 0xFFFF) << (32 * lane + 16)
            beats.append((tdata, int(beat == count - 1), tag))
    beats[0] = (beats[0][0], beats[0][1], tag | 0x10)
    return beats


def single_path_occasion(comb, offset, lag, base=320, step=8, sequence_id=1234, slot=77, nta=1000,
                         configured_sequence_id=None):
    engine = model.Engine()
    address = model.ADDRESS
    engine.write(address["OCC_CTRL"], 0x1 | (0x6 << 4) | (5 << 12) | (8 << 16))
    engine.write(address["OCC_SLOT"], slot | ((slot % 20) << 20))
    engine.write(address["ZOOM"], base | (step << 16))
    engine.write(address["THRESHOLD"], 3 | (12 << 4))
    engine.write(address["LAG_SCALE"], 16 * step)
    engine.write(address["ROW0_CFG"], 11 | ({2: 0, 4: 1, 6: 2, 12: 3}[comb] << 6) | (offset << 8) | (1 << 12))
    engine.write(address["ROW0_SEQ"], sequence_id if configured_sequence_id is None else configured_sequence_id)
    engine.event((2 << 60) | (nta << 24) | slot)
    engine.event((1 << 60) | slot)

    delay = base + lag * step
    symbols = []
    for index, residue in enumerate(model.residues(comb, offset)):
        count = model.symbol_re_count(comb, residue)
        c = model.gold(model.c_init(sequence_id, slot % 20, 1 + index), 2 * count)
        n = np.arange(count) * comb + residue
        received = 1000 * ((1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])) * np.exp(-2j * np.pi * n * delay / 65536)
        symbols.append((np.rint(received.real), np.rint(received.imag)))
    return engine, engine.start(make_beats(symbols, 0x6))


@pytest.mark.parametrize("initial", [0, 1, 1024, 0x2AAAAAAA, 0x7FFFFFFF, model.c_init(4095, 19, 13)])
def test_gold_matches_definition(initial):
    assert list(model.gold(initial, 2100)) == gold_by_definition(initial, 2100)


def test_c_init():
    assert model.c_init(0, 0, 0) == 1024
    assert model.c_init(1025, 1, 2) == ((1 << 22) + (1 << 10) * 17 * 3 + 1) % (1 << 31)
    assert model.c_init(4095, 255, 26) < 1 << 31


@pytest.mark.parametrize("comb", model.COMB_SIZES)
def test_layout_fills_every_word_once(comb):
    for offset in range(comb):
        assert model.layout_fills_row(comb, offset)
        assert sum(model.symbol_re_count(comb, r) for r in model.residues(comb, offset)) == model.SUBCARRIERS


def test_layout_check_rejects_plain_formula():
    assert model.layout_fills_row(4, 0, model.plain_address)
    for offset in range(6):
        assert not model.layout_fills_row(6, offset, model.plain_address)
    assert not model.layout_fills_row(12, 5, model.plain_address)
    symbols = [(np.zeros(model.symbol_re_count(6, r)), np.zeros(model.symbol_re_count(6, r)))
               for r in model.residues(6, 2)]
    with pytest.raises(ValueError):
        model.write_row(model.RowBanks(0), 6, 2, symbols, model.plain_address)


@pytest.mark.parametrize("comb,offset", [(2, 1), (4, 3), (6, 4), (12, 9)])
def test_banks_read_back_in_subcarrier_order(comb, offset):
    rng = np.random.default_rng(comb)
    expected_i = rng.integers(-128, 128, model.SUBCARRIERS)
    expected_q = rng.integers(-128, 128, model.SUBCARRIERS)
    symbols = []
    for residue in model.residues(comb, offset):
        n = np.arange(model.symbol_re_count(comb, residue)) * comb + residue
        symbols.append((expected_i[n], expected_q[n]))
    banks = model.RowBanks(0)
    model.write_row(banks, comb, offset, symbols)
    re_i, re_q = model.feed_row(banks, comb)
    assert np.array_equal(re_i, expected_i)
    assert np.array_equal(re_q, expected_q)


def test_descrambling_rounds_half_up_and_saturates():
    out_i, out_q, clipped = model.descramble([100, 100, 30000, -5], [28, -29, 30000, 0], [0, 0, 0, 1], [0, 1, 0, 1], 3)
    # y_I = 128, 129, 60000, 5 and y_Q = -72, 71, 0, -5
    assert list(out_i) == [16, 16, 127, 1]
    assert list(out_q) == [-9, 9, 0, -1]
    assert clipped == 1
    rounded = model.round_saturate([12, -12, 11, -13, 1020, 1021, -1028, -1029], 3)
    assert list(rounded) == [2, -1, 1, -2, 127, 127, -128, -128]
    assert list(model.round_saturate([-300, 300, -7], 0)) == [-128, 127, -7]


def test_twiddles():
    assert model.TWIDDLE_TABLE[0] == 0 and model.TWIDDLE_TABLE[64] == 31
    assert (model.twiddle_cosine(0), model.twiddle_sine(0)) == (31, 0)
    assert (model.twiddle_cosine(64), model.twiddle_sine(64)) == (0, 31)
    assert (model.twiddle_cosine(128), model.twiddle_sine(128)) == (-31, 0)
    assert model.twiddle_sine(192) == -31
    for p in range(256):
        assert model.twiddle_sine(p) == -model.twiddle_sine((p + 128) % 256)


def test_first_path_interpolation():
    flat = [100] * 64
    assert model.first_path(flat, 15, 255)[0] is None

    power = [0] * 64
    power[0] = 1000
    assert model.first_path(power, 2, 0)[0] == 0

    # peak 1600 gives a threshold of 200 with a peak factor of 2
    power = [10] * 64
    power[20], power[21] = 200, 1600
    fp, detail = model.first_path(power, 2, 0)
    assert detail["threshold"] == 200 and detail["lag0"] == 21 and fp == 16 * 20

    power[20] = 199
    fp, _ = model.first_path(power, 2, 0)
    assert fp == 16 * 20 + (16 * 1) // (1600 - 199)

    power[20], power[21] = 0, 201
    power[30] = 1600
    fp, _ = model.first_path(power, 2, 0)
    assert fp == 16 * 20 + 15


def test_restoring_division_is_floor():
    rng = np.random.default_rng(3)
    for _ in range(2000):
        denominator = int(rng.integers(1, 1 << 33))
        numerator = int(rng.integers(0, denominator))
        assert model.restoring_quotient(numerator, denominator) == (16 * numerator) // denominator


@pytest.mark.parametrize("comb,offset,lag", [(2, 0, 20), (6, 3, 33), (12, 10, 47)])
def test_single_path_lag(comb, offset, lag):
    _, detail = single_path_occasion(comb, offset, lag)
    row = detail["rows"][0]
    assert int(np.argmax(row["power"])) == lag
    assert lag - 2 <= row["lag0"] <= lag
    assert row["rxtx"] == model.rxtx_value(row["fp"], 128, 0, 1000, 0)


def test_wrong_sequence_loses_the_peak():
    _, right = single_path_occasion(4, 1, 25)
    _, wrong = single_path_occasion(4, 1, 25, configured_sequence_id=1235)
    assert right["rows"][0]["peak"] > 12 * right["rows"][0]["mean"]
    assert wrong["rows"][0]["peak"] < 6 * wrong["rows"][0]["mean"]


def test_power_saturation():
    q = model.lag_power([1 << 27, -(1 << 27), 40000], [-(1 << 27), 5, 0], 4)
    assert list(q) == [32767 ** 2 + 32768 ** 2, 32768 ** 2, 2500 ** 2]
    total = model.accumulate_power(np.array([model.PROFILE_MAX - 5, 7]), np.array([10, 3]), False)
    assert list(total) == [model.PROFILE_MAX, 10]


def test_rxtx_saturation():
    assert model.rxtx_value(16, 128, -100, 0, 0) == 28
    assert model.rxtx_value(0, 128, 0, model.NTA_MAX, 25600) == model.RXTX_MAX
    assert model.rxtx_value(0, 0, -(1 << 23), 0, 0) == model.RXTX_MIN


def test_results_entries():
    bank = model.ResultsBank()
    bank.miss(4)
    words = bank.report(0, 63)
    assert words == [(2 << 62) | (4 << 56), (1 << 62) | (4 << 56) | (1 << 48) | (0x7FFFFF << 24) | 0x800000]
    bank.hit(4, -5)
    assert bank.entries[4] == {"count": 1, "sum": -5, "misses": 1, "minimum": -5, "maximum": -5}
    bank.entries[4]["count"] = model.COUNT_MAX
    bank.hit(4, 9)
    assert bank.entries[4]["count"] == model.COUNT_MAX and bank.entries[4]["sum"] == -5
    assert bank.entries[4]["maximum"] == 9
    for _ in range(300):
        bank.miss(4)
    assert bank.entries[4]["misses"] == model.MISSES_MAX
    assert bank.report(5, 4) == []


def test_timeline_queue_and_records():
    timeline = model.TransmitTimeline()
    count = 10240
    for index in range(10):
        timeline.event((3 << 60) | ((index + 1) << 24) | 50, count)
    assert len(timeline.queue) == 8 and timeline.overflow
    timeline.event((1 << 60) | 49, count)
    assert timeline.records[-1] == (49, 0)
    timeline.event((1 << 60) | 50, count)
    assert timeline.records[-1] == (50, 36) and not timeline.queue
    timeline.event((3 << 60) | ((-100 & 0xFFFFFF) << 24) | 10000, count)
    assert timeline.nta == 0
    timeline.event((2 << 60) | (12345 << 24) | 50 + count // 2, count)
    assert timeline.nta == 0 and len(timeline.queue) == 1
    assert timeline.ahead(50 + count // 2 - 1, count)
    assert not timeline.ahead(50 + count // 2, count)
    assert timeline.recorded(49) == 0 and timeline.recorded(48) is None


def report_engine():
    engine = model.Engine()
    for trp_id in (0, 1, 5, 10):
        engine.results.hit(trp_id, 100 + trp_id)
    return engine


def report_ids(words):
    return [(word >> 56) & 0x3F for word in words[0::2]]


def test_report_queue_refuses_while_waiting():
    engine = report_engine()
    address = model.ADDRESS["REPORT_RANGE"]
    assert engine.write(address, 0x0100) and engine.issue_report()
    assert report_ids(engine.start_report()) == [0, 1]

    # the first report streams, the second waits behind it, the third is refused with its range
    assert engine.write(address, 0x0505) and engine.issue_report()
    assert not engine.write(address, 0x0A0A)
    assert not engine.issue_report()
    assert report_ids(engine.start_report()) == [5]
    assert engine.write(address, 0x0A0A) and engine.issue_report()
    assert report_ids(engine.start_report()) == [10]
    assert engine.start_report() == []


def test_report_waits_across_an_accumulation():
    engine = report_engine()
    engine.write(model.ADDRESS["REPORT_RANGE"], 0x0A00)
    assert engine.issue_report()
    engine.results.hit(7, -3)
    assert not engine.issue_report()
    assert report_ids(engine.start_report()) == [0, 1, 5, 7, 10]


def test_report_queue_after_resets():
    engine = report_engine()
    address = model.ADDRESS["REPORT_RANGE"]
    engine.write(address, 0x0100)
    engine.issue_report()

    # after a ring reset the ring takes a REPORT again, which replaces the one still waiting in the core
    engine.ring_reset()
    assert engine.write(address, 0x0505) and engine.issue_report()
    assert report_ids(engine.start_report()) == [5]

    engine.issue_report()
    engine.core_reset()
    assert engine.start_report() == []
    assert engine.issue_report()


def test_clear_refused_while_a_report_waits():
    engine = report_engine()
    engine.write(model.ADDRESS["REPORT_RANGE"], 0x0A00)
    assert engine.issue_report()
    assert not engine.clear()
    assert report_ids(engine.start_report()) == [0, 1, 5, 10]
    assert engine.clear()
    assert engine.report() == []


def test_occasion_slot_passed_drops_results():
    engine = model.Engine()
    address = model.ADDRESS
    engine.write(address["OCC_CTRL"], 0x1 | (0x6 << 4))
    engine.write(address["OCC_SLOT"], 100)
    engine.write(address["ROW0_CFG"], 11 | (1 << 6) | (1 << 8))
    engine.results.hit(11, 5)
    stored = copy.deepcopy(engine.results.entries)
    symbols = [(np.zeros(model.symbol_re_count(4, residue)), np.zeros(model.symbol_re_count(4, residue)))
               for residue in model.residues(4, 1)]

    # no slot has started, so the occasion counts as ahead. A slot before it keeps the wait, and the
    # first one past it drops the results, so the later record of slot 100 is not used.
    detail = engine.start(make_beats(symbols, 0x6), [(1 << 60) | 99, (1 << 60) | 200, (1 << 60) | 100])
    assert detail["dropped"] and engine.late_start
    assert engine.results.entries == stored
    assert engine.occasions == 1


def slot_count_engine(slot_count):
    engine = model.Engine()
    engine.write(model.ADDRESS["SLOT_COUNT"], slot_count)
    return engine


def slot_count_events(engine):
    for word in ((1 << 60) | 38, (2 << 60) | (1234 << 24) | 2, (1 << 60) | 39):
        engine.event(word)


def test_slot_count_in_force_from_its_write():
    # with SLOT_COUNT 40, slot 2 lies four slots ahead of slot 38, so the command waits for it
    engine = slot_count_engine(40)
    slot_count_events(engine)
    assert engine.timeline.nta == 0 and len(engine.timeline.queue) == 1
    engine.event((1 << 60) | 0)
    engine.event((1 << 60) | 1)
    assert engine.timeline.recorded(1) == 0
    engine.event((1 << 60) | 2)
    assert engine.timeline.recorded(2) == 1234 and not engine.timeline.queue

    # the default of 10240 puts slot 2 behind slot 38
    engine = model.Engine()
    slot_count_events(engine)
    assert engine.timeline.nta == 1234


def test_slot_count_kept_across_a_core_reset():
    engine = slot_count_engine(40)
    engine.write(model.ADDRESS["OCC_SLOT"], 30)
    engine.start()
    engine.core_reset()
    slot_count_events(engine)
    assert engine.timeline.nta == 0 and len(engine.timeline.queue) == 1


def test_slot_count_write_after_a_start():
    engine = model.Engine()
    engine.start()
    assert engine.core_config.slot_count == 10240
    engine.write(model.ADDRESS["SLOT_COUNT"], 40)
    slot_count_events(engine)
    assert engine.timeline.nta == 0

    # the occasion slot is judged with the register too: slot 1 is two slots ahead of slot 39
    engine.write(model.ADDRESS["OCC_SLOT"], 1)
    assert not engine.start()["refused"]


def zero_profile(tag):
    symbols = []
    for residue in model.residues(2, 0):
        count = model.symbol_re_count(2, residue)
        symbols.append((np.zeros(count), np.zeros(count)))
    return make_beats(symbols, tag)


def test_stream_left_behind_the_last_profile():
    engine = model.Engine()
    engine.write(model.ADDRESS["OCC_CTRL"], 0x1 | (0x3 << 4))
    following = zero_profile(0xB)
    detail = engine.start(zero_profile(0x3) + following, [1 << 60])
    assert detail["beats_taken"] == model.profile_beats(engine.core_config) == 1024

    # the next occasion finds its first beat still at the source
    engine.core_reset()
    engine.write(model.ADDRESS["OCC_CTRL"], 0x1 | (0xB << 4))
    detail = engine.start(following, [1 << 60])
    assert detail["beats_taken"] == len(following) and not engine.stream_error


@pytest.mark.parametrize("combs,expected", [((2, 4, 6, 12), 4102), ((12,), 1028), ((6, 6), 2052)])
def test_profile_beats(combs, expected):
    registers = dict(model.DEFAULTS)
    for row, comb in enumerate(combs):
        registers[model.ADDRESS[f"ROW{row}_CFG"]] = {2: 0, 4: 1, 6: 2, 12: 3}[comb] << 6 | (row << 8)
    registers[model.ADDRESS["OCC_CTRL"]] = (1 << len(combs)) - 1
    assert model.profile_beats(model.Configuration(registers)) == expected
