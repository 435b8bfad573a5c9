#!/usr/bin/env python3

import copy
import sys
from pathlib import Path

import numpy as np

CASES = Path(__file__).resolve().parent
ROOT = CASES.parents[1]
sys.path.insert(0, str(ROOT / "model"))

import mrtt_model as model  # noqa: E402

SEED = 5417
SLOT_COUNT = 10240
TA_OFFSET_TDD = 25600
SLOTS_PER_FRAME = 20
COMB_CODE = {2: 0, 4: 1, 6: 2, 12: 3}


# timing events

def slot_start(slot):
    return (model.EVENT_SLOT_START << 60) | slot


def ta_absolute(slot, nta):
    return (model.EVENT_TA_ABSOLUTE << 60) | (nta << 24) | slot


def ta_relative(slot, change):
    return (model.EVENT_TA_RELATIVE << 60) | ((change & 0xFFFFFF) << 24) | slot


# Ignored words after every slot start and after commands that apply at once. They give the timeline
# time to apply up to eight due commands and make its record before the next event, whatever the spacing
# of the bench.
SETTLE = [0] * 12


def begin_slot(slot):
    return [slot_start(slot)] + SETTLE


def enter_slot(slot, nta=None):
    """slot starts that leave the occasion slot recorded, with an absolute command applied at it"""
    previous = (slot - 1) % SLOT_COUNT
    words = begin_slot(previous)
    if nta is not None:
        words.append(ta_absolute(slot, nta))
    return words + begin_slot(slot)


# stimulus

def channel_response(paths, base, step):
    n = np.arange(model.SUBCARRIERS)
    response = np.zeros(model.SUBCARRIERS, dtype=complex)
    for lag, amplitude, phase in paths:
        delay = base + lag * step
        response += amplitude * np.exp(1j * phase) * np.exp(-2j * np.pi * n * delay / 65536.0)
    return response


def row_profile_beats(rng, occasion, row, profile):
    """beats of one row in one profile: channel times PRS plus noise, scaled to 16-bit I/Q"""
    if row["paths"]:
        paths = []
        for lag, amplitude, phase in row["paths"]:
            if profile:
                amplitude *= 10 ** (rng.normal(0, 1.0) / 20)
                phase += rng.uniform(0, 2 * np.pi)
            paths.append((lag, amplitude, phase))
        response = channel_response(paths, occasion["lag_base"], occasion["lag_step"])
        signal_power = np.mean(np.abs(response) ** 2)
    else:
        response = np.zeros(model.SUBCARRIERS, dtype=complex)
        signal_power = 1.0
    noise_power = signal_power / 10 ** (row["snr_db"] / 10)
    noise = np.sqrt(noise_power / 2) * (rng.standard_normal(model.SUBCARRIERS)
                                        + 1j * rng.standard_normal(model.SUBCARRIERS))
    total = response + noise

    # scale so that the rounded parts of the descrambled REs clip at the wanted fraction
    parts = np.abs(np.concatenate([2 * total.real, 2 * total.imag]))
    level = np.percentile(parts, row["clip_percentile"])
    scale = row["gain"] * 127.5 * (1 << occasion["re_shift"]) / level

    beats = []
    for count, c_even, c_odd, subcarriers in symbol_sequences(occasion, row):
        prs = (1 - 2 * c_even) + 1j * (1 - 2 * c_odd)
        received = scale * prs * total[subcarriers]
        re_i, re_q = input_parts(received, row)
        if count % 2:
            # beyond the last subcarrier the FFT output is noise only
            spare = scale * np.sqrt(noise_power / 2) * rng.standard_normal(2)
            re_i = np.append(re_i, int(np.rint(spare[0])))
            re_q = np.append(re_q, int(np.rint(spare[1])))
        beats += pack_symbol(re_i, re_q, occasion["tag"])
    return beats


def symbol_sequences(occasion, row):
    """RE count, scrambling bits c(2m) and c(2m + 1), and subcarriers of every symbol of a row"""
    comb = row["comb"]
    symbols = []
    for index, residue in enumerate(model.residues(comb, row["offset"] % comb)):
        count = model.symbol_re_count(comb, residue)
        initial = model.c_init(row["sequence_id"], occasion["slot_in_frame"], row["first_symbol"] + index)
        c = model.gold(initial, 2 * count)
        symbols.append((count, c[0::2], c[1::2], np.arange(count) * comb + residue))
    return symbols


def input_parts(received, row):
    re_i = np.rint(received.real).astype(np.int64)
    re_q = np.rint(received.imag).astype(np.int64)
    if np.any(np.abs(re_i) > 32767) or np.any(np.abs(re_q) > 32767):
        raise ValueError(f"input clips in row {row['row']}")
    return re_i, re_q


def pack_symbol(re_i, re_q, tag):
    beat_count = len(re_i) // 2
    beats = []
    for beat in range(beat_count):
        tdata = 0
        for lane in range(2):
            tdata |= (int(re_i[2 * beat + lane]) & 0xFFFF) << (32 * lane)
            tdata |= (int(re_q[2 * beat + lane]) & 0xFFFF) << (32 * lane + 16)
        beats.append([tdata, int(beat == beat_count - 1), tag])
    return beats


def occasion_beats(rng, occasion):
    beats = []
    for profile in range(occasion["profiles"]):
        first = len(beats)
        for row in occasion["rows"]:
            if row.get("tuned") or row.get("leading"):
                beats += [list(beat) for beat in row["beats"]]
            else:
                beats += row_profile_beats(rng, occasion, row, profile)
        beats[first][2] |= 0x10
    return [tuple(beat) for beat in beats]


# rows tuned to the first-path arithmetic

HALF_TURN = 0x8000
# Tuned accumulators sit this far (in steps of the power shift) above a rounding step, so that a small error
# in the data moves a lag power by a whole step.
EDGE = 0.05


def circular_distance(a, b):
    difference = (a - b) & 0xFFFF
    return min(difference, 0x10000 - difference)


def wide_zoom(rng, spacing=192):
    """A base with bit 15 set and a large step whose multiples wrap, so that the increment sums carry into
    bit 15 for many lags. The increments keep clear of each other and of each other's half-turn aliases."""
    while True:
        base = int(rng.integers(0x8000, 0x10000))
        step = int(rng.integers(0x2000, 0x10000))
        multiples = [(k * step) & 0xFFFF for k in range(1, model.LAGS)]
        if all(circular_distance(m, 0) >= spacing and circular_distance(m, HALF_TURN) >= spacing for m in multiples):
            return base, step


def tuned_row(row, comb, offset, first_symbol, trp_id, sequence_id, first_lag, peak_lag):
    return {"row": row, "comb": comb, "offset": offset, "first_symbol": first_symbol, "trp_id": trp_id,
            "sequence_id": sequence_id, "first_lag": first_lag, "peak_lag": peak_lag, "tuned": True}


def sensitive_rows(rng, trp_ids, combs):
    """tuned rows with random comb offsets (non-zero, some of K or more), first symbols, sequence IDs from
    2048 up, and first-path and peak lags"""
    rows = []
    for row, (trp_id, comb) in enumerate(zip(trp_ids, combs)):
        offset = int(rng.choice([value for value in range(1, 16) if value % comb]))
        first_lag = int(rng.integers(1, 59))
        peak_lag = first_lag + int(rng.integers(1, 6))
        rows.append(tuned_row(row, comb, offset, int(rng.integers(0, 16)), trp_id, int(rng.integers(2048, 4096)),
                              first_lag, peak_lag))
    return rows


def sensitive_occasion(rng, rows, slot, events_before, events_after=(), rule="peak", peak_target=2400,
                       **settings):
    """An occasion on a wide zoom whose rows are tuned so that a one-unit change of the threshold or of
    the powers around the first path moves the 1/16-lag fraction. The peak rule of the threshold decides
    with rule "peak", the noise rule with rule "noise". Every lag also has an alias path half a phase turn
    away from its increment, which only a wrong bit 15 of the increment can see."""
    base, step = wide_zoom(rng)
    occasion = make_occasion(rows, slot, events_before, events_after, lag_base=base, lag_step=step, **settings)
    occasion["rule"] = rule
    tune_rows(rng, occasion, peak_target)
    return occasion


def square_sums(centre, low, high, reach=8, project=True):
    """integer (I, Q) with I^2 + Q^2 between low and high, nearest first to centre moved onto that ring"""
    if project:
        centre = centre / max(abs(centre), 1e-9) * np.sqrt(max(low + high, 0) / 2)
    found = []
    for i in range(int(np.floor(centre.real)) - reach, int(np.floor(centre.real)) + reach + 1):
        for q in range(int(np.floor(centre.imag)) - reach, int(np.floor(centre.imag)) + reach + 1):
            if low <= i * i + q * q <= high:
                found.append((abs(complex(i + EDGE, q + EDGE) - centre), i, q))
    return [complex(i, q) for _, i, q in sorted(found)]


def cell_power(cell):
    return int(cell.real) ** 2 + int(cell.imag) ** 2


def tuned_stimulus(occasion, row, total, scale, spares, phases):
    """beats of the row and its accumulators, through the same descrambling and correlation as the model"""
    beats = []
    x_i = np.zeros(model.SUBCARRIERS, dtype=np.int64)
    x_q = np.zeros(model.SUBCARRIERS, dtype=np.int64)
    for (count, c_even, c_odd, subcarriers), spare in zip(row["symbols"], spares):
        prs = (1 - 2 * c_even) + 1j * (1 - 2 * c_odd)
        re_i, re_q = input_parts(scale * prs * total[subcarriers], row)
        x_i[subcarriers], x_q[subcarriers], _ = model.descramble(re_i, re_q, c_even, c_odd, occasion["re_shift"])
        if count % 2:
            re_i = np.append(re_i, spare[0])
            re_q = np.append(re_q, spare[1])
        beats += pack_symbol(re_i, re_q, occasion["tag"])
    acc_i, acc_q = model.correlate(x_i, x_q, phases)
    return beats, acc_i + 1j * acc_q


def plan_targets(occasion, row, cells, power):
    """integer accumulator cells for the peak and the two lags around the first path"""
    first, peak_lag = row["first_lag"], row["peak_lag"]
    peak_factor, noise_factor = occasion["peak_factor"], occasion["noise_factor"]
    if occasion["rule"] == "peak":
        # peak with bit 7 set, at a multiple of 16 or just below one (a sum of two squares is never 14 or 15
        # modulo 16)
        ending = 13 if row["row"] % 2 else 0
        peaks = [cell for cell in square_sums(cells[peak_lag], 0, 1 << 20, project=False)
                 if cell_power(cell) >> 7 & 1 and cell_power(cell) % 16 == ending]
        rest = 0
    else:
        peaks = square_sums(cells[peak_lag], 0, 1 << 20, project=False)[:1]
        rest = int(sum(power)) - sum(int(power[lag]) for lag in {first - 1, first, peak_lag})

    best = None
    for peak_cell in peaks[:8]:
        peak = cell_power(peak_cell)
        if occasion["rule"] == "peak":
            estimate = (peak >> 4) * peak_factor
        else:
            share = noise_factor / 256
            estimate = (rest + peak) * share / (1 - 2 * share)
        if first == 0:
            above = square_sums(cells[0], estimate + 12, estimate + 40)[0]
            return {peak_lag: peak_cell, 0: above}
        for below in square_sums(cells[first - 1], estimate - 24, estimate + 8, reach=24):
            for above in square_sums(cells[first], estimate - 8, estimate + 24, reach=24):
                low, high = cell_power(below), cell_power(above)
                threshold = max((peak >> 4) * peak_factor, ((rest + peak + low + high) >> 6) * noise_factor >> 2)
                if not (low < threshold < high and high - low <= 16):
                    continue
                fraction = 16 * (threshold - low) // (high - low)
                if 3 <= fraction <= 12:
                    cost = abs(below - cells[first - 1]) + abs(above - cells[first]) + abs(peak_cell - cells[peak_lag])
                    if best is None or cost < best[0]:
                        best = (cost, {peak_lag: peak_cell, first - 1: below, first: above})
    if best is None:
        raise ValueError(f"row {row['row']} of TRP {row['trp_id']}: no cells fit the first-path window")
    return best[1]


def tuned_enough(occasion, row, power):
    fp, detail = model.first_path(power, occasion["peak_factor"], occasion["noise_factor"])
    first, threshold = row["first_lag"], detail["threshold"]
    if detail["lag0"] != first or int(np.argmax(power)) != row["peak_lag"]:
        return False
    if any(value > threshold - 3 for value in power[:max(first - 1, 0)]):
        return False
    peak_term = (detail["peak"] >> 4) * occasion["peak_factor"]
    if (occasion["rule"] == "peak") != (peak_term >= threshold):
        return False
    if first == 0:
        return True
    below, above = int(power[first - 1]), int(power[first])
    return above - below <= 16 and 2 <= fp % 16 <= 13


def tune_rows(rng, occasion, peak_target):
    base, step = occasion["lag_base"], occasion["lag_step"]
    phases = model.nco_phases(base, step)
    increments = [model.lag_increment(lag, base, step) for lag in range(model.LAGS)]
    n = np.arange(model.SUBCARRIERS)
    if occasion["rule"] == "peak":
        ratio = occasion["peak_factor"] / 16
        alias_power = 1.4
    else:
        share = occasion["noise_factor"] / 256
        ratio = share / (1 - 2 * share)
        alias_power = ratio / 3

    for row in occasion["rows"]:
        row_rng = np.random.default_rng(int(rng.integers(1 << 62)))
        row["symbols"] = symbol_sequences(occasion, row)
        first, peak_lag = row["first_lag"], row["peak_lag"]
        lags = [peak_lag, first] + ([first - 1] if first else [])
        basis = {lag: np.exp(-2j * np.pi * n * increments[lag] / 65536.0) for lag in lags}
        amplitude = {lag: np.exp(2j * np.pi * row_rng.uniform()) * (1.0 if lag == peak_lag else np.sqrt(ratio))
                     for lag in lags}
        # noise 30 dB below the peak path, and the aliases
        fixed = (10 ** (-30 / 20) / np.sqrt(2)) * (row_rng.standard_normal(model.SUBCARRIERS)
                                                  + 1j * row_rng.standard_normal(model.SUBCARRIERS))
        for lag in range(model.LAGS):
            alias = (increments[lag] + HALF_TURN) & 0xFFFF
            fixed = fixed + np.sqrt(alias_power) * np.exp(2j * np.pi * row_rng.uniform()) * np.exp(
                -2j * np.pi * n * alias / 65536.0)

        def total_response():
            return fixed + sum(amplitude[lag] * basis[lag] for lag in lags)

        parts = np.abs(np.concatenate([2 * total_response().real, 2 * total_response().imag]))
        scale = 127.5 * (1 << occasion["re_shift"]) / np.percentile(parts, 99.4)
        spares = [np.rint(scale * 0.03 * row_rng.standard_normal(2)).astype(np.int64) for _ in row["symbols"]]
        gain = scale * 2 * 31 * model.SUBCARRIERS / (1 << occasion["re_shift"])
        if occasion["power_shift"] is None:
            occasion["power_shift"] = int(round(np.log2(gain / np.sqrt(peak_target))))
        unit = float(1 << occasion["power_shift"])

        # move the three accumulators onto their planned cells, planning again when the first path misses
        targets = None
        for attempt in range(40):
            beats, acc = tuned_stimulus(occasion, row, total_response(), scale, spares, phases)
            power = model.lag_power(acc.real.astype(np.int64), acc.imag.astype(np.int64), occasion["power_shift"])
            cells = acc / unit
            if targets is not None:
                placed = all(np.floor(cells[lag].real) == target.real and np.floor(cells[lag].imag) == target.imag
                             for lag, target in targets.items())
                if placed and tuned_enough(occasion, row, power):
                    break
                if placed or attempt % 10 == 9:
                    targets = None
            if targets is None:
                targets = plan_targets(occasion, row, cells, power)
            for lag, target in targets.items():
                amplitude[lag] += (target + complex(EDGE, EDGE) - cells[lag]) * unit / gain
        else:
            raise ValueError(f"row {row['row']} of TRP {row['trp_id']} could not be tuned")
        row["beats"] = beats


# rows whose REs sit on the first three subcarriers

# With the lag phase step at a third of a turn, three REs of one phase ramp add up on the lags of one
# column and cancel on the other two. Each row carries a ramp for its own column and a weaker one for the
# column before, which sets the 1/16-lag fraction. Every other RE is 0, so a PE that loses the first REs
# of its pass accumulates nothing and the first path moves on by a whole column.
THIRD_TURN = 0x5555
LEADING_RES = 3


def leading_row(row, comb, offset, first_symbol, trp_id, sequence_id, column, below):
    return {"row": row, "comb": comb, "offset": offset, "first_symbol": first_symbol, "trp_id": trp_id,
            "sequence_id": sequence_id, "column": column, "below": below, "leading": True}


def leading_occasion(rows, slot, events_before, amplitude=78, **settings):
    occasion = make_occasion(rows, slot, events_before, lag_base=0, lag_step=THIRD_TURN, peak_factor=8,
                             noise_factor=4, **settings)
    shift = occasion["re_shift"]
    if shift < 1:
        raise ValueError("leading rows need an RE shift of 1 or more")
    k = np.arange(LEADING_RES)
    for row in rows:
        wanted = np.zeros(model.SUBCARRIERS, dtype=complex)
        ramps = (np.exp(-2j * np.pi * k * row["column"] / 3)
                 + row["below"] * np.exp(-2j * np.pi * k * (row["column"] - 1) / 3))
        wanted[:LEADING_RES] = np.rint(amplitude * ramps)
        x_i = np.zeros(model.SUBCARRIERS, dtype=np.int64)
        x_q = np.zeros(model.SUBCARRIERS, dtype=np.int64)
        beats = []
        # the ignored RE of an odd symbol's last beat is not 0
        for count, c_even, c_odd, subcarriers in symbol_sequences(occasion, row):
            prs = (1 - 2 * c_even) + 1j * (1 - 2 * c_odd)
            re_i, re_q = input_parts((1 << (shift - 1)) * prs * wanted[subcarriers], row)
            x_i[subcarriers], x_q[subcarriers], _ = model.descramble(re_i, re_q, c_even, c_odd, shift)
            if count % 2:
                re_i = np.append(re_i, -1000 * (row["row"] + 1))
                re_q = np.append(re_q, 777)
            beats += pack_symbol(re_i, re_q, occasion["tag"])
        if np.any(x_i != wanted.real) or np.any(x_q != wanted.imag):
            raise ValueError(f"row {row['row']}: descrambled REs differ from the wanted ones")
        row["res"] = (x_i, x_q)
        row["beats"] = beats
    return occasion


def check_leading_row(where, occasion, row, result):
    """the first path lies on the row's column in pass 0 and moves when that PE loses the first REs"""
    column = row["column"]
    if result["lag0"] != column:
        raise ValueError(f"{where}: first path at lag {result['lag0']}, expected {column}")
    x_i, x_q = row["res"]
    x_i = x_i.copy()
    x_q = x_q.copy()
    x_i[:LEADING_RES] = 0
    x_q[:LEADING_RES] = 0
    phases = model.nco_phases(occasion["lag_base"], occasion["lag_step"])
    acc_i, acc_q = model.correlate(x_i, x_q, phases[column:column + 1])
    power = np.array(result["power"], dtype=np.int64)
    power[column] = model.lag_power(acc_i, acc_q, occasion["power_shift"])[0]
    fp, _ = model.first_path(power, occasion["peak_factor"], occasion["noise_factor"])
    if fp is None or fp // 16 < column + 2:
        raise ValueError(f"{where}: losing the first REs of lag {column} leaves the first path at {fp}")


# configuration writes

def configuration_writes(occasion):
    address = model.ADDRESS
    enables = 0
    for row in occasion["rows"]:
        enables |= 1 << row["row"]
    ctrl = (enables | (occasion["tag"] << 4) | ((occasion["profiles"] - 1) << 8)
            | (occasion["re_shift"] << 12) | (occasion["power_shift"] << 16))
    writes = [
        (address["OCC_CTRL"], ctrl),
        (address["OCC_SLOT"], occasion["slot"] | (occasion["slot_in_frame"] << 20)),
        (address["SLOT_COUNT"], occasion["slot_count"]),
        (address["ZOOM"], occasion["lag_base"] | (occasion["lag_step"] << 16)),
        (address["THRESHOLD"], occasion["peak_factor"] | (occasion["noise_factor"] << 4)),
        (address["LAG_SCALE"], occasion["lag_scale"]),
        (address["RX_OFFSET"], occasion["rx_offset"] & 0xFFFFFF),
        (address["TA_OFFSET"], occasion["ta_offset"]),
    ]
    rows = {row["row"]: row for row in occasion["rows"]}
    for index in range(model.TRP_ROWS):
        row = rows.get(index, occasion["idle_rows"][index])
        cfg = row["trp_id"] | (COMB_CODE[row["comb"]] << 6) | (row["offset"] << 8) | (row["first_symbol"] << 12)
        writes.append((address[f"ROW{index}_CFG"], cfg))
        writes.append((address[f"ROW{index}_SEQ"], row["sequence_id"]))
    first, last = occasion["report_range"]
    writes.append((address["REPORT_RANGE"], first | (last << 8)))
    return writes


# occasions

def idle_rows():
    # disabled rows keep settings that must not matter
    return [
        {"trp_id": 63, "comb": 2, "offset": 1, "first_symbol": 15, "sequence_id": 0xFFF},
        {"trp_id": 62, "comb": 12, "offset": 13, "first_symbol": 0, "sequence_id": 0x800},
        {"trp_id": 61, "comb": 6, "offset": 6, "first_symbol": 7, "sequence_id": 0x123},
        {"trp_id": 60, "comb": 4, "offset": 2, "first_symbol": 3, "sequence_id": 0x3FF},
    ]


def make_row(row, comb, offset, first_symbol, trp_id, sequence_id, first_lag=None, snr_db=8.0,
             later=((7.0, 0.5),), gain=1.0, clip_percentile=99.4, rng=None):
    paths = []
    if first_lag is not None:
        phase = rng.uniform(0, 2 * np.pi)
        paths.append((first_lag, 1.0, phase))
        for spacing, amplitude in later:
            paths.append((first_lag + spacing, amplitude, rng.uniform(0, 2 * np.pi)))
    return {"row": row, "comb": comb, "offset": offset, "first_symbol": first_symbol, "trp_id": trp_id,
            "sequence_id": sequence_id, "paths": paths, "first_lag": first_lag, "snr_db": snr_db,
            "gain": gain, "clip_percentile": clip_percentile}


def make_occasion(rows, slot, events_before, events_after=(), profiles=1, tag=0x5, re_shift=6,
                  power_shift=None, lag_base=320, lag_step=8, peak_factor=3, noise_factor=12,
                  rx_offset_window=-1500, ta_offset=TA_OFFSET_TDD, report_range=(0, 63), clear=False,
                  refused=False, power_headroom=0, lag_range=(5, 50), slot_count=SLOT_COUNT,
                  slot_in_frame=None, lag_scale=None, rx_offset=None, core_reset=False):
    if slot_in_frame is None:
        slot_in_frame = slot % SLOTS_PER_FRAME
    if lag_scale is None:
        lag_scale = 16 * lag_step
    if rx_offset is None:
        rx_offset = 16 * lag_base + rx_offset_window
    return {"rows": rows, "slot": slot, "events_before": list(events_before), "events_after": list(events_after),
            "profiles": profiles, "tag": tag, "re_shift": re_shift, "power_shift": power_shift,
            "lag_base": lag_base, "lag_step": lag_step, "peak_factor": peak_factor,
            "noise_factor": noise_factor, "lag_scale": lag_scale, "slot_count": slot_count,
            "slot_in_frame": slot_in_frame, "rx_offset": rx_offset, "ta_offset": ta_offset,
            "report_range": report_range, "clear": clear, "refused": refused, "core_reset": core_reset,
            "power_headroom": power_headroom, "lag_range": lag_range, "idle_rows": idle_rows()}


def check_rows(name, occasion, detail):
    for row in occasion["rows"]:
        result = detail["rows"][row["row"]]
        where = f"{name}: row {row['row']}"
        if row.get("leading"):
            check_leading_row(where, occasion, row, result)
            continue
        if row.get("tuned"):
            if not tuned_enough(occasion, row, result["power"]):
                raise ValueError(f"{where} lost its tuning: first path at lag {result['lag0']}")
            continue
        if row["first_lag"] is None:
            if result["fp"] is not None:
                raise ValueError(f"{where} expected a miss, first path at lag {result['lag0']}")
            continue
        if result["fp"] is None:
            raise ValueError(f"{where} expected a hit")
        low, high = occasion["lag_range"]
        if not low <= result["lag0"] <= high:
            raise ValueError(f"{where} first path at lag {result['lag0']} outside {low} to {high}")
        if not row["first_lag"] - 4 <= result["fp"] / 16 <= row["first_lag"] + 1:
            raise ValueError(f"{where} first path {result['fp'] / 16} far from {row['first_lag']}")


def run_case(name, rng, occasions):
    engine = model.Engine()
    records = []
    for index, occasion in enumerate(occasions):
        where = f"{name} occasion {index}"
        beats = [] if occasion["refused"] else occasion_beats(rng, occasion)

        if occasion["power_shift"] is None:
            occasion["power_shift"] = 0
            trial = copy.deepcopy(engine)
            if occasion["core_reset"]:
                trial.core_reset()
            if occasion["clear"]:
                trial.clear()
            for address, data in configuration_writes(occasion):
                trial.write(address, data)
            for word in occasion["events_before"]:
                trial.event(word)
            detail = trial.start(beats, occasion["events_after"])
            largest = 0
            for result in detail["rows"].values():
                for acc_i, acc_q in result["accumulators"]:
                    largest = max(largest, int(np.max(np.abs(acc_i))), int(np.max(np.abs(acc_q))))
            occasion["power_shift"] = max(0, largest.bit_length() - 15 - occasion["power_headroom"])

        if occasion["core_reset"]:
            engine.core_reset()
        if occasion["slot_count"] != engine.slot_count() and engine.timeline.queue:
            raise ValueError(f"{where}: SLOT_COUNT changes while TA commands wait")
        if occasion["clear"]:
            engine.clear()
        writes = configuration_writes(occasion)
        for address, data in writes:
            engine.write(address, data)
        for word in occasion["events_before"]:
            engine.event(word)
        detail = engine.start(beats, occasion["events_after"])
        if detail["refused"] != occasion["refused"]:
            raise ValueError(f"{where}: refusal is {detail['refused']}")
        if detail["beats_taken"] != len(beats):
            raise ValueError(f"{where}: {len(beats) - detail['beats_taken']} beats left over after the last profile")
        if not detail["refused"]:
            check_rows(where, occasion, detail)
        records.append({"writes": writes, "events_before": occasion["events_before"], "beats": beats,
                        "events_after": occasion["events_after"], "report": engine.report(),
                        "flags": int(occasion["clear"]) | (int(occasion["refused"]) << 1)
                        | (int(occasion["core_reset"]) << 2), "detail": detail})
    return records


# files

def write_hex(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in words] or ["0" * digits]
    path.write_text("\n".join(lines) + "\n")


def write_case(name, records):
    folder = CASES / name
    folder.mkdir(exist_ok=True)
    for stale in list(folder.glob("occ*_*.hex")) + list(folder.glob("meta.hex")):
        stale.unlink()
    meta = [len(records)]
    for index, record in enumerate(records):
        meta += [len(record["writes"]), len(record["events_before"]), len(record["beats"]),
                 len(record["events_after"]), len(record["report"]), record["flags"]]
        write_hex(folder / f"occ{index}_config.hex", [(address << 32) | data for address, data in record["writes"]], 12)
        write_hex(folder / f"occ{index}_events_before.hex", record["events_before"], 16)
        write_hex(folder / f"occ{index}_beats.hex",
                  [(tuser << 65) | (tlast << 64) | tdata for tdata, tlast, tuser in record["beats"]], 18)
        write_hex(folder / f"occ{index}_events_after.hex", record["events_after"], 16)
        write_hex(folder / f"occ{index}_report.hex", record["report"], 16)
    write_hex(folder / "meta.hex", meta, 8)
    beats = sum(len(record["beats"]) for record in records)
    words = sum(len(record["report"]) for record in records)
    hits = sum(1 for record in records for row in record["detail"]["rows"].values() if row["fp"] is not None)
    misses = sum(1 for record in records for row in record["detail"]["rows"].values() if row["fp"] is None)
    rows = [row for record in records for row in record["detail"]["rows"].values()]
    clipped = sum(row["saturated_res"] for row in rows)
    saturated_lags = sum(row["saturated_lags"] for row in rows)
    held = sum(row["held_sums"] for row in rows)
    print(f"{name:12s} {len(records):2d} occasions {beats:6d} beats {words:3d} report words "
          f"({hits} hits, {misses} misses, saturated: {clipped} RE parts, {saturated_lags} lag parts, {held} sums)")


# cases

def workload(rng):
    rows = [
        make_row(0, 2, 1, 12, 3, 3071, 11.3, snr_db=6.0, rng=rng),
        make_row(1, 4, 3, 4, 17, 2650, 23.7, snr_db=9.0, later=((6.0, 0.6), (13.0, 0.3)), rng=rng),
        make_row(2, 6, 5, 6, 42, 517, 34.2, snr_db=4.0, rng=rng),
        make_row(3, 12, 7, 2, 58, 4095, 44.6, snr_db=12.0, later=((9.0, 0.45),), rng=rng),
    ]
    slot = 1234
    occasion = make_occasion(rows, slot, enter_slot(slot, 512 * 27), profiles=2, tag=0x9, re_shift=6,
                             report_range=(3, 58), clear=True)
    return [occasion]


def one_trp(rng):
    first = make_occasion([make_row(0, 4, 2, 8, 9, 1200, 17.4, snr_db=7.0, rng=rng)], 402,
                          enter_slot(402, 512 * 41), tag=0x3, re_shift=5, lag_base=1184, lag_step=12,
                          report_range=(9, 45), clear=True)
    rows = [
        make_row(0, 12, 0, 1, 9, 1200, 21.9, snr_db=10.0, rng=rng),
        make_row(1, 6, 8, 3, 21, 88, 8.2, snr_db=5.0, rng=rng),
        make_row(2, 4, 1, 9, 33, 3333, 30.5, snr_db=8.0, later=((5.0, 0.7),), rng=rng),
        make_row(3, 2, 0, 10, 45, 1023, 47.1, snr_db=6.0, later=((8.0, 0.4),), rng=rng),
    ]
    second = make_occasion(rows, 422, enter_slot(422), tag=0x4, re_shift=5, lag_base=1184, lag_step=12,
                           report_range=(9, 45))

    # rows on the lags of one column each, covering all three columns
    rows = [
        leading_row(0, 4, 3, 5, 24, 2900, 1, 0.25),
        leading_row(1, 12, 10, 0, 25, 61, 2, 0.5),
        leading_row(2, 2, 1, 13, 26, 1777, 0, 0.4),
        leading_row(3, 6, 2, 8, 27, 3500, 1, 0.6),
    ]
    third = leading_occasion(rows, 430, enter_slot(430, 512 * 9), tag=0x6, re_shift=3, report_range=(20, 30),
                             clear=True)
    return [first, second, third]


def sparse_rows(rng):
    rows = [
        make_row(0, 6, 4, 5, 11, 1500, 19.8, snr_db=8.0, rng=rng),
        make_row(2, 12, 9, 2, 50, 2222, 36.4, snr_db=6.0, later=((6.0, 0.5), (11.0, 0.35)), rng=rng),
    ]
    occasion = make_occasion(rows, 7001, enter_slot(7001, 512 * 12), tag=0xE, re_shift=7, lag_base=640,
                             lag_step=16, peak_factor=4, noise_factor=10, report_range=(11, 50), clear=True)
    return [occasion]


def results(rng):
    occasions = []
    slot = 3000
    nta = 512 * 33

    def add(rows, clear=False, **settings):
        nonlocal slot
        slot += 10
        events = settings.pop("events", None)
        if events is None:
            events = enter_slot(slot, settings.pop("nta", nta))
        occasions.append(make_occasion(rows, slot, events, clear=clear, **settings))

    add([make_row(0, 4, 1, 2, 5, 300, 14.2, rng=rng)], clear=True, tag=0x1)
    # RE shift 0 with a small input
    add([make_row(0, 12, 3, 0, 5, 300, 26.6, snr_db=10.0, rng=rng)], tag=0x2, re_shift=0)
    # no TRP heard: the noise rule of the threshold keeps every lag below it
    add([make_row(0, 2, 0, 6, 9, 301, None, rng=rng)], tag=0x3, noise_factor=40)
    add([make_row(0, 4, 0, 6, 5, 300, None, rng=rng)], tag=0x4, noise_factor=40)
    add([make_row(0, 6, 1, 3, 5, 300, 39.0, rng=rng)], clear=True, tag=0x5)
    add([make_row(0, 12, 5, 1, 7, 777, 12.5, rng=rng), make_row(1, 6, 3, 4, 7, 778, 31.8, rng=rng)], tag=0x6)
    add([make_row(0, 4, 3, 4, 12, 1900, 20.3, rng=rng)], tag=0x7, rx_offset_window=-3000000, ta_offset=0, nta=0)
    add([make_row(0, 4, 3, 4, 12, 1900, 28.9, rng=rng)], tag=0x8, nta=3000000)
    add([make_row(0, 2, 1, 8, 20, 2047, None, rng=rng)], tag=0x9, noise_factor=40)
    # power unit saturation: sat16 on the peak lags and a profile sum held at 2^32 - 1
    add([make_row(0, 12, 11, 2, 20, 2047, 24.4, snr_db=15.0, rng=rng)], tag=0xA, profiles=3, power_headroom=2,
        peak_factor=4, noise_factor=8)

    # Rx-Tx at its lowest value: RX_OFFSET -2^23, first path at lag 0, no timing advance. The sum cannot go
    # below -2^23, so this is as far as the negative end of sat24 can be driven.
    tuning = np.random.default_rng([SEED, 3, 1])
    rows = sensitive_rows(tuning, (12, 13, 14, 15), (6, 12, 2, 4))
    rows[0].update(first_lag=0, peak_lag=3)
    slot += 10
    occasions.append(sensitive_occasion(tuning, rows, slot, enter_slot(slot, 0), tag=0xB, re_shift=4,
                                        peak_factor=2, noise_factor=4, lag_scale=0x1C3D, rx_offset=-(1 << 23),
                                        ta_offset=0, slot_in_frame=0xFF))
    return occasions


def ta_queue(rng):
    occasions = []

    def row(trp_id, lag, comb=4):
        return [make_row(0, comb, 1, 4, trp_id, 640 + trp_id, lag, rng=rng)]

    def add(rows, slot, before, after=(), **settings):
        occasions.append(make_occasion(rows, slot, before, after, report_range=(30, 31), **settings))

    # records: the occasion slot is found behind two later ones
    before = [ta_absolute(200, 30000)]
    before += begin_slot(198) + begin_slot(199) + begin_slot(200) + begin_slot(201)
    before += [ta_relative(202, 1024)] + begin_slot(202)
    add(row(30, 12.0), 200, before, clear=True, tag=0x1)

    # ten relative commands for one slot: eight queued, two dropped; a command for a passed slot after it
    before = [ta_relative(210, 100 * (index + 1)) for index in range(10)]
    before += begin_slot(205) + begin_slot(210)
    before += [ta_absolute(207, 25000)] + SETTLE + begin_slot(211)
    add(row(31, 25.5, comb=12), 210, before, tag=0x2)

    # occasion slot still ahead, with a command for its own slot
    before = begin_slot(215) + [0xF000_0000_0000_00DC, 0x4123_4567_89AB_CDEF]
    after = [ta_relative(220, -3000)] + begin_slot(218) + begin_slot(220) + begin_slot(221)
    after += [ta_absolute(221, 26000)] + SETTLE
    add(row(30, 33.3), 220, before, after, tag=0x3)

    # slot 215 has left the last four records: late
    add(row(31, 20.0), 215, begin_slot(222), tag=0x4, refused=True)

    # slot numbers wrap at SLOT_COUNT
    before = begin_slot(10230) + [ta_absolute(10239, 40000), ta_relative(0, 2048)]
    before += begin_slot(10238) + begin_slot(10239) + begin_slot(0) + begin_slot(1)
    before += [ta_relative(10200, -1000)] + SETTLE
    add(row(30, 15.6, comb=6), 10239, before, tag=0x5)

    # ahead by SLOT_COUNT / 2 - 1, N_TA clamped at 0 before the change
    after = [ta_relative(5120, -(1 << 23)), ta_relative(5120, 5000)] + begin_slot(5120)
    add(row(31, 41.2), 5120, [], after, tag=0x6)

    # N_TA clamped at 2^22 - 1, Rx-Tx saturated
    before = [ta_absolute(5125, 4194000), ta_relative(5125, (1 << 23) - 1)] + begin_slot(5125)
    add(row(30, 9.9, comb=2), 5125, before, tag=0x7)

    # Large SLOT_COUNT values. The timeline takes SLOT_COUNT from the register as it is written, and the
    # queue is empty at every write that changes the value.
    tuning = np.random.default_rng([SEED, 4, 1])
    settings = iter([
        dict(rule="peak", peak_factor=2, noise_factor=4, re_shift=3, lag_scale=0x2A7, slot_in_frame=0xD3),
        dict(rule="noise", peak_factor=1, noise_factor=48, re_shift=8, lag_scale=0xFFFF, slot_in_frame=0x80),
        dict(rule="peak", peak_factor=5, noise_factor=2, re_shift=1, lag_scale=0x0010, slot_in_frame=0xA7),
        dict(rule="noise", peak_factor=0, noise_factor=32, re_shift=5, lag_scale=0x4E21, slot_in_frame=0xF0),
        dict(rule="peak", peak_factor=1, noise_factor=8, re_shift=7, lag_scale=0x9C40, slot_in_frame=0x5C),
    ])
    rotation = iter(range(5))

    # four rows each, with every comb size on every row
    def wide(slot, before, after, slot_count):
        index = next(rotation)
        combs = model.COMB_SIZES[index % 4:] + model.COMB_SIZES[:index % 4]
        if index >= 4:
            combs = combs[::-1]
        rows = sensitive_rows(tuning, [32 + 4 * index + row for row in range(4)], combs)
        occasions.append(sensitive_occasion(tuning, rows, slot, before, after, slot_count=slot_count,
                                            report_range=(30, 63), tag=0x8 + index,
                                            rx_offset=int(tuning.integers(-2000000, 500000)), **next(settings)))

    def refused(slot, before, slot_count):
        rows = [make_row(0, 4, 1, 4, 31, 671)]
        add(rows, slot, before, slot_count=slot_count, tag=0x1, refused=True)

    def command(word):
        return [word] + SETTLE

    count = 300000
    half = count // 2
    # Commands a few slots ahead wait. They would be due at once if the wrap limit came from a wrong
    # SLOT_COUNT.
    before = command(ta_absolute(5126, 31000)) + begin_slot(5126)
    after = command(ta_absolute(5130, 33000)) + command(ta_relative(5128, 700)) + begin_slot(5127)
    after += begin_slot(5128) + begin_slot(5130)
    wide(5127, before, after, count)

    # occasion slot exactly half the range ahead: late
    current = count - 10
    refused(current + half - count, begin_slot(current), count)

    # Occasion slot ahead across the wrap, with a command that waits across the wrap. Then, one slot after
    # the wrap, a command half the range minus one behind is due and one exactly half the range behind is not.
    after = command(ta_absolute(1, 35000)) + begin_slot(count - 1) + begin_slot(0) + begin_slot(1)
    after += command(ta_relative(1 - (half - 1) + count, 400)) + command(ta_relative(1 - half + count, 50))
    after += begin_slot(2) + begin_slot(1 - half + count)
    wide(2, [], after, count)

    count = (1 << 20) - 1
    half = count // 2
    # the same half-range pair with the largest SLOT_COUNT, and a command 400,000 slots ahead that waits
    after = begin_slot(1000) + command(ta_absolute(1000 - (half - 1) + count, 37000))
    after += command(ta_relative(1000 - half + count, 100)) + begin_slot(1001)
    after += begin_slot(1000 - half + count) + command(ta_absolute(1000 - half + count + 400000, 38000))
    after += begin_slot(1001 - half + count)
    wide(1001, begin_slot(999), after, count)

    # the record found, then a command across the wrap
    after = begin_slot(count - 1) + command(ta_relative(1, 200)) + begin_slot(0) + begin_slot(1)
    wide(1001 - half + count, [], after, count)

    # occasion slot exactly half the range ahead is late, half the range minus one is still ahead
    current = count - 5
    refused(current + half - count, begin_slot(current), count)
    slot = current + half - 1 - count
    wide(slot, [], command(ta_absolute(slot, 39000)) + begin_slot(slot), count)
    return occasions


def reset(rng):
    occasions = []
    for index, (slot, comb, lag) in enumerate(((40, 4, 18.2), (60, 6, 27.5), (80, 12, 36.8))):
        rows = [make_row(0, comb, index, 3, 2 + index, 900 + index, lag, rng=rng)]
        occasions.append(make_occasion(rows, slot, enter_slot(slot, 512 * (20 + index)), tag=0xA + index,
                                       report_range=(2, 4), clear=True))
    return occasions


def report_queue(rng):
    # The occasion slot is still ahead at START and only the events after START record it, so a bench that
    # holds those events back keeps the result unit waiting for the N_TA.
    rows = [
        make_row(0, 4, 1, 2, 0, 1400, 16.3, rng=rng),
        make_row(1, 6, 2, 5, 1, 2100, 27.8, snr_db=9.0, rng=rng),
        make_row(2, 12, 4, 0, 5, 350, 38.5, rng=rng),
        make_row(3, 2, 1, 9, 10, 3900, 9.6, snr_db=6.0, rng=rng),
    ]
    slot = 6100
    after = [ta_absolute(slot, 512 * 30)] + begin_slot(slot)
    occasion = make_occasion(rows, slot, begin_slot(slot - 3), after, tag=0xC, clear=True)
    return [occasion]


def stream_close(rng):
    # occasions A and B of one row each, B's stream held behind A's through a core reset
    first = make_occasion([make_row(0, 2, 0, 1, 12, 1500, 21.4, rng=rng)], 300, enter_slot(300, 512 * 24),
                          tag=0x3, report_range=(12, 13), clear=True)
    second = make_occasion([make_row(0, 2, 1, 6, 13, 2600, 34.7, snr_db=9.0, rng=rng)], 320,
                           enter_slot(320, 512 * 26), tag=0xB, report_range=(12, 13), clear=True, core_reset=True)

    # three profiles of every comb size, then a one-row occasion whose stream waits behind them
    rows = [
        make_row(0, 12, 5, 3, 20, 777, 15.2, snr_db=10.0, rng=rng),
        make_row(1, 6, 1, 9, 21, 3001, 28.9, snr_db=7.0, rng=rng),
        make_row(2, 4, 2, 0, 22, 1999, 40.3, snr_db=8.0, later=((5.0, 0.5),), rng=rng),
        make_row(3, 2, 0, 14, 23, 64, 9.7, snr_db=6.0, rng=rng),
    ]
    profiles = make_occasion(rows, 340, enter_slot(340, 512 * 31), profiles=3, tag=0x6, report_range=(20, 24),
                             clear=True)
    behind = make_occasion([make_row(0, 4, 3, 2, 24, 2047, 30.1, rng=rng)], 360, enter_slot(360, 512 * 33),
                           tag=0xD, report_range=(20, 24), clear=True)
    return [first, second, profiles, behind]


def slot_count(rng):
    # With SLOT_COUNT 40 the command for slot 2 waits at slot 38, so the occasion at slot 1 takes N_TA 0.
    # The occasion stands alone after power-up, after a core reset that follows an occasion at SLOT_COUNT
    # 40, after a START at the default, and after a core reset with its events at once.
    count = 40
    before = begin_slot(38) + [ta_absolute(2, 1234)] + SETTLE + begin_slot(39)
    after = begin_slot(0) + begin_slot(1)

    def rule(**settings):
        rows = [make_row(0, 4, 1, 3, 40, 1700, 18.6, rng=rng)]
        return make_occasion(rows, 1, before, after, tag=0x7, report_range=(40, 41), clear=True, slot_count=count,
                             rx_offset=0, ta_offset=0, **settings)

    rows = [make_row(0, 4, 2, 7, 41, 1701, 26.1, rng=rng)]
    earlier = make_occasion(rows, 30, [], [ta_absolute(30, 777)] + SETTLE + begin_slot(29) + begin_slot(30),
                            tag=0x8, report_range=(40, 41), clear=True, slot_count=count, core_reset=True)
    first = rule()
    again = rule(core_reset=True)

    # The bench sends these three back to back from the first cycle out of core reset, so they carry no
    # settling words. A copy keeps the rows of the occasion before and leaves the generator's draws as
    # they were for the other occasions.
    now = copy.deepcopy(again)
    now["events_before"] = [slot_start(38), ta_absolute(2, 1234), slot_start(39)]
    return [first, earlier, again, now]


CASE_BUILDERS = {
    "workload": workload,
    "one_trp": one_trp,
    "sparse_rows": sparse_rows,
    "results": results,
    "ta_queue": ta_queue,
    "reset": reset,
    "report_queue": report_queue,
    "stream_close": stream_close,
    "slot_count": slot_count,
}


def main():
    for index, (name, builder) in enumerate(CASE_BUILDERS.items()):
        rng = np.random.default_rng([SEED, index])
        write_case(name, run_case(name, rng, builder(rng)))


if __name__ == "__main__":
    main()
