import math

import numpy as np

TRP_ROWS = 4
LAGS = 64
SUBCARRIERS = 2048
ROW_WORDS = 512
BANK_WORDS = 256
TA_QUEUE_DEPTH = 8
SLOT_RECORDS = 4
NTA_MAX = (1 << 22) - 1
PROFILE_MAX = (1 << 32) - 1
COUNT_MAX = 0xFFFF
MISSES_MAX = 0xFF
RXTX_MIN = -(1 << 23)
RXTX_MAX = (1 << 23) - 1

NODE_ID = 0x15
ID_VALUE = 0x4D525454

ADDRESS = {
    "ID": 0x0000,
    "COMMAND": 0x0004,
    "STATUS": 0x0008,
    "PERF_PROFILE": 0x000C,
    "PERF_INGEST": 0x0010,
    "PERF_OCCASION": 0x0014,
    "REPORT_RANGE": 0x0018,
    "OCC_CTRL": 0x0020,
    "OCC_SLOT": 0x0024,
    "SLOT_COUNT": 0x0028,
    "ZOOM": 0x002C,
    "THRESHOLD": 0x0030,
    "LAG_SCALE": 0x0034,
    "RX_OFFSET": 0x0038,
    "TA_OFFSET": 0x003C,
}
for _row in range(TRP_ROWS):
    ADDRESS[f"ROW{_row}_CFG"] = 0x0040 + 8 * _row
    ADDRESS[f"ROW{_row}_SEQ"] = 0x0044 + 8 * _row

# writable fields of the configuration registers and REPORT_RANGE
WRITE_MASK = {
    0x0018: 0x00003F3F,
    0x0020: 0x000FFFFF,
    0x0024: 0x0FFFFFFF,
    0x0028: 0x000FFFFF,
    0x002C: 0xFFFFFFFF,
    0x0030: 0x00000FFF,
    0x0034: 0x0000FFFF,
    0x0038: 0x00FFFFFF,
    0x003C: 0x003FFFFF,
}
for _row in range(TRP_ROWS):
    WRITE_MASK[0x0040 + 8 * _row] = 0x0000FFFF
    WRITE_MASK[0x0044 + 8 * _row] = 0x00000FFF

DEFAULTS = {address: 0 for address in WRITE_MASK}
DEFAULTS[0x0028] = 10240

EVENT_SLOT_START = 0x1
EVENT_TA_ABSOLUTE = 0x2
EVENT_TA_RELATIVE = 0x3

COMB_SIZES = (2, 4, 6, 12)
K_PRIME = {
    2: (0, 1),
    4: (0, 2, 1, 3),
    6: (0, 3, 1, 4, 2, 5),
    12: (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


# gold sequence

def c_init(sequence_id, slot_in_frame, symbol):
    high = sequence_id // 1024
    low = sequence_id % 1024
    value = (1 << 22) * high + (1 << 10) * (14 * slot_in_frame + symbol + 1) * (2 * low + 1) + low
    return value % (1 << 31)


def _x1_step(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _x2_step(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _advance(step, state, count):
    for _ in range(count):
        state = step(state)
    return state


# bit j of a state is x(n + j)
X1_START = _advance(_x1_step, 1, 1600)
X2_JUMP = tuple(_advance(_x2_step, 1 << bit, 1600) for bit in range(31))


def x2_start(initial):
    state = 0
    for bit in range(31):
        if (initial >> bit) & 1:
            state ^= X2_JUMP[bit]
    return state


_gold_cache = {}


def gold(initial, length):
    """c(0) ... c(length - 1), started from the 1,600-step states."""
    cached = _gold_cache.get(initial)
    if cached is not None and len(cached) >= length:
        return cached[:length]
    x1 = X1_START
    x2 = x2_start(initial)
    bits = np.empty(length, dtype=np.int64)
    for n in range(length):
        bits[n] = (x1 ^ x2) & 1
        x1 = _x1_step(x1)
        x2 = _x2_step(x2)
    _gold_cache[initial] = bits
    return bits


# descrambling and rounding

def round_shift(y, shift):
    y = np.asarray(y, dtype=np.int64)
    if shift > 0:
        y = (y + (1 << (shift - 1))) >> shift
    return y


def round_saturate(y, shift):
    return np.clip(round_shift(y, shift), -128, 127)


def descramble(re_i, re_q, c_even, c_odd, shift):
    """rounded (I, Q) and the number of parts that saturated"""
    a = 1 - 2 * np.asarray(c_even, dtype=np.int64)
    b = 1 - 2 * np.asarray(c_odd, dtype=np.int64)
    re_i = np.asarray(re_i, dtype=np.int64)
    re_q = np.asarray(re_q, dtype=np.int64)
    v_i = round_shift(a * re_i + b * re_q, shift)
    v_q = round_shift(a * re_q - b * re_i, shift)
    saturated = int(np.count_nonzero((v_i < -128) | (v_i > 127)) + np.count_nonzero((v_q < -128) | (v_q > 127)))
    return np.clip(v_i, -128, 127), np.clip(v_q, -128, 127), saturated


# comb, residues and the destaggered layout

def residues(comb, offset):
    return [(offset % comb + k) % comb for k in K_PRIME[comb]]


def symbol_re_count(comb, residue):
    return -(-(SUBCARRIERS - residue) // comb)


def tail_start(comb):
    return 4 * (SUBCARRIERS // (4 * comb)) * comb


def ingest_address(comb, residue, m):
    """word and lane written for RE m of the symbol with this residue"""
    n = m * comb + residue
    n_tail = tail_start(comb)
    if n < n_tail:
        return (m // 4) * comb + residue, m % 4
    return n_tail // 4 + (n - n_tail) // 4, n % 4


def feeder_address(comb, n):
    """word and lane read for subcarrier n"""
    n_tail = tail_start(comb)
    if n < n_tail:
        m, residue = divmod(n, comb)
        return (m // 4) * comb + residue, m % 4
    return n_tail // 4 + (n - n_tail) // 4, n % 4


def plain_address(comb, residue, m):
    """the layout without a tail, for comparison only"""
    return (m // 4) * comb + residue, m % 4


def layout_fills_row(comb, offset, address=ingest_address):
    """True when the REs of a row fill words 0 to 511 exactly once, lane by lane"""
    seen = set()
    for residue in residues(comb, offset):
        for m in range(symbol_re_count(comb, residue)):
            word, lane = address(comb, residue, m)
            if not 0 <= word < ROW_WORDS or (word, lane) in seen:
                return False
            seen.add((word, lane))
    return len(seen) == 4 * ROW_WORDS


class RowBanks:
    """the two RE banks of a row, words of four 16-bit lanes"""

    def __init__(self, row):
        self.row = row
        self.memory = np.zeros((2, BANK_WORDS), dtype=np.uint64)
        self.written = np.zeros((2, BANK_WORDS), dtype=bool)

    def start_profile(self):
        self.written[:] = False

    def write(self, word, lanes):
        if not 0 <= word < ROW_WORDS:
            raise ValueError(f"row {self.row}: word {word} outside the bank pair")
        bank, address = word >> 8, word & 0xFF
        if self.written[bank, address]:
            raise ValueError(f"row {self.row}: word {word} written twice in one profile")
        value = 0
        for lane, (re_i, re_q) in enumerate(lanes):
            value |= ((int(re_i) & 0xFF) | ((int(re_q) & 0xFF) << 8)) << (16 * lane)
        self.memory[bank, address] = np.uint64(value)
        self.written[bank, address] = True

    def read(self, word):
        bank, address = word >> 8, word & 0xFF
        if not self.written[bank, address]:
            raise ValueError(f"row {self.row}: word {word} read before it was written")
        return int(self.memory[bank, address])


def write_row(banks, comb, offset, symbols, address=ingest_address):
    """writes the rounded REs of a row, symbol by symbol, and its tail words after the last symbol"""
    banks.start_profile()
    n_tail = tail_start(comb)
    tail = {}
    for residue, (sym_i, sym_q) in zip(residues(comb, offset), symbols):
        pending = {}
        for m in range(len(sym_i)):
            word, lane = address(comb, residue, m)
            if m * comb + residue >= n_tail:
                tail.setdefault(word, {})[lane] = (sym_i[m], sym_q[m])
                continue
            lanes = pending.setdefault(word, {})
            lanes[lane] = (sym_i[m], sym_q[m])
            if len(lanes) == 4:
                banks.write(word, [lanes[index] for index in range(4)])
                del pending[word]
        if pending:
            raise ValueError(f"row {banks.row}: words {sorted(pending)} left incomplete")
    for word in sorted(tail):
        if len(tail[word]) != 4:
            raise ValueError(f"row {banks.row}: tail word {word} incomplete")
        banks.write(word, [tail[word][index] for index in range(4)])


def feed_row(banks, comb):
    """REs of a row in subcarrier order, as the feeder presents them"""
    re_i = np.empty(SUBCARRIERS, dtype=np.int64)
    re_q = np.empty(SUBCARRIERS, dtype=np.int64)
    for n in range(SUBCARRIERS):
        word, lane = feeder_address(comb, n)
        value = (banks.read(word) >> (16 * lane)) & 0xFFFF
        re_i[n] = signed(value & 0xFF, 8)
        re_q[n] = signed(value >> 8, 8)
    return re_i, re_q


# lag NCOs

TWIDDLE_TABLE = tuple(int(math.floor(31 * math.sin(2 * math.pi * i / 256) + 0.5)) for i in range(65))


def twiddle_sine(p):
    quadrant, index = divmod(p & 0xFF, 64)
    if quadrant == 0:
        return TWIDDLE_TABLE[index]
    if quadrant == 1:
        return TWIDDLE_TABLE[64 - index]
    if quadrant == 2:
        return -TWIDDLE_TABLE[index]
    return -TWIDDLE_TABLE[64 - index]


def twiddle_cosine(p):
    return twiddle_sine((p + 64) & 0xFF)


SINE = np.array([twiddle_sine(p) for p in range(256)], dtype=np.int64)
COSINE = np.array([twiddle_cosine(p) for p in range(256)], dtype=np.int64)


def lag_increment(lag, base, step):
    return (base + lag * step) & 0xFFFF


def nco_phases(base, step):
    """phase index p of every lag (rows) and subcarrier (columns)"""
    increments = np.array([lag_increment(lag, base, step) for lag in range(LAGS)], dtype=np.int64)
    k = np.arange(SUBCARRIERS, dtype=np.int64)
    return ((np.outer(increments, k) & 0xFFFF) >> 8).astype(np.int64)


# correlator array and power unit

def correlate(re_i, re_q, phases):
    w_i = COSINE[phases]
    w_q = SINE[phases]
    acc_i = (re_i * w_i - re_q * w_q).sum(axis=1)
    acc_q = (re_i * w_q + re_q * w_i).sum(axis=1)
    limit = 1 << 27
    if np.any(np.abs(acc_i) >= limit) or np.any(np.abs(acc_q) >= limit):
        raise ValueError("accumulator outside 28 bits")
    return acc_i, acc_q


def lag_power(acc_i, acc_q, shift):
    i_s = np.clip(np.asarray(acc_i, dtype=np.int64) >> shift, -32768, 32767)
    q_s = np.clip(np.asarray(acc_q, dtype=np.int64) >> shift, -32768, 32767)
    return i_s * i_s + q_s * q_s


def accumulate_power(old, q, first_profile):
    if first_profile:
        return np.asarray(q, dtype=np.int64).copy()
    return np.minimum(np.asarray(old, dtype=np.int64) + q, PROFILE_MAX)


# first-path unit

def restoring_quotient(numerator, denominator, steps=4):
    """floor(2^steps numerator / denominator) for numerator below denominator"""
    quotient = 0
    remainder = numerator
    for _ in range(steps):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def first_path(power, peak_factor, noise_factor):
    power = [int(value) for value in power]
    peak = max(power)
    mean = sum(power) >> 6
    threshold = max((peak >> 4) * peak_factor, (mean * noise_factor) >> 2)
    lag0 = next((lag for lag, value in enumerate(power) if value > threshold), None)
    detail = {"peak": peak, "mean": mean, "threshold": threshold, "lag0": lag0}
    if lag0 is None:
        return None, detail
    if lag0 == 0:
        return 0, detail
    below = power[lag0 - 1]
    return 16 * (lag0 - 1) + restoring_quotient(threshold - below, power[lag0] - below), detail


def rxtx_value(fp, lag_scale, rx_offset, nta, ta_offset):
    delay = (fp * lag_scale + 8) >> 4
    return clamp(rx_offset + delay + 16 * (nta + ta_offset), RXTX_MIN, RXTX_MAX)


# results bank

class ResultsBank:

    def __init__(self):
        self.entries = [None] * 64

    def clear(self):
        self.entries = [None] * 64

    def hit(self, trp_id, value):
        entry = self.entries[trp_id]
        if entry is None:
            self.entries[trp_id] = {"count": 1, "sum": value, "misses": 0, "minimum": value, "maximum": value}
            return
        if entry["count"] < COUNT_MAX:
            entry["count"] += 1
            entry["sum"] += value
        entry["minimum"] = min(entry["minimum"], value)
        entry["maximum"] = max(entry["maximum"], value)

    def miss(self, trp_id):
        entry = self.entries[trp_id]
        if entry is None:
            self.entries[trp_id] = {"count": 0, "sum": 0, "misses": 1, "minimum": RXTX_MAX, "maximum": RXTX_MIN}
            return
        entry["misses"] = min(entry["misses"] + 1, MISSES_MAX)

    def report(self, first, last):
        words = []
        for trp_id in range(first, last + 1):
            entry = self.entries[trp_id]
            if entry is None:
                continue
            word_a = (0b10 << 62) | (trp_id << 56) | (entry["count"] << 40) | (entry["sum"] & ((1 << 40) - 1))
            word_b = ((0b01 << 62) | (trp_id << 56) | (entry["misses"] << 48)
                      | ((entry["minimum"] & 0xFFFFFF) << 24) | (entry["maximum"] & 0xFFFFFF))
            words += [word_a, word_b]
        return words


# transmit timeline

class TransmitTimeline:
    """Each event is taken to its end before the next one: due commands are applied and a slot start
    is recorded before the next event arrives."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.queue = []
        self.current = None
        self.records = []
        self.nta = 0
        self.overflow = False

    def due(self, slot, slot_count):
        return self.current is not None and (self.current - slot) % slot_count < slot_count // 2

    def _apply_due(self, slot_count):
        while self.queue and self.due(self.queue[0][1], slot_count):
            kind, _, value = self.queue.pop(0)
            if kind == EVENT_TA_ABSOLUTE:
                self.nta = value
            else:
                self.nta = clamp(self.nta + value, 0, NTA_MAX)

    def event(self, word, slot_count):
        kind = (word >> 60) & 0xF
        slot = word & 0xFFFFF
        if kind == EVENT_SLOT_START:
            self.current = slot
            self._apply_due(slot_count)
            self.records = (self.records + [(slot, self.nta)])[-SLOT_RECORDS:]
            return
        if kind == EVENT_TA_ABSOLUTE:
            command = (kind, slot, (word >> 24) & 0x3FFFFF)
        elif kind == EVENT_TA_RELATIVE:
            command = (kind, slot, signed(word >> 24, 24))
        else:
            return
        if len(self.queue) >= TA_QUEUE_DEPTH:
            self.overflow = True
            return
        self.queue.append(command)
        self._apply_due(slot_count)

    def recorded(self, slot):
        for record_slot, nta in reversed(self.records):
            if record_slot == slot:
                return nta
        return None

    def ahead(self, slot, slot_count):
        if self.current is None:
            return True
        return 1 <= (slot - self.current) % slot_count <= slot_count // 2 - 1


# configuration

class Configuration:

    def __init__(self, registers):
        ctrl = registers[ADDRESS["OCC_CTRL"]]
        self.row_enables = ctrl & 0xF
        self.tag = (ctrl >> 4) & 0xF
        self.profiles = ((ctrl >> 8) & 0xF) + 1
        self.re_shift = (ctrl >> 12) & 0xF
        self.power_shift = (ctrl >> 16) & 0xF
        occ_slot = registers[ADDRESS["OCC_SLOT"]]
        self.occasion_slot = occ_slot & 0xFFFFF
        self.slot_in_frame = (occ_slot >> 20) & 0xFF
        self.slot_count = registers[ADDRESS["SLOT_COUNT"]] & 0xFFFFF
        zoom = registers[ADDRESS["ZOOM"]]
        self.lag_base = zoom & 0xFFFF
        self.lag_step = (zoom >> 16) & 0xFFFF
        threshold = registers[ADDRESS["THRESHOLD"]]
        self.peak_factor = threshold & 0xF
        self.noise_factor = (threshold >> 4) & 0xFF
        self.lag_scale = registers[ADDRESS["LAG_SCALE"]] & 0xFFFF
        self.rx_offset = signed(registers[ADDRESS["RX_OFFSET"]], 24)
        self.ta_offset = registers[ADDRESS["TA_OFFSET"]] & 0x3FFFFF
        self.rows = []
        for row in range(TRP_ROWS):
            cfg = registers[ADDRESS[f"ROW{row}_CFG"]]
            comb = COMB_SIZES[(cfg >> 6) & 0x3]
            self.rows.append({
                "enabled": bool((self.row_enables >> row) & 1),
                "trp_id": cfg & 0x3F,
                "comb": comb,
                "comb_offset": ((cfg >> 8) & 0xF) % comb,
                "first_symbol": (cfg >> 12) & 0xF,
                "sequence_id": registers[ADDRESS[f"ROW{row}_SEQ"]] & 0xFFF,
            })

    def enabled_rows(self):
        return [row for row in range(TRP_ROWS) if self.rows[row]["enabled"]]


def beat_res(tdata):
    return [(signed(tdata, 16), signed(tdata >> 16, 16)), (signed(tdata >> 32, 16), signed(tdata >> 48, 16))]


def row_beats(comb, offset):
    return [-(-symbol_re_count(comb, residue) // 2) for residue in residues(comb, offset)]


def profile_beats(config):
    return sum(sum(row_beats(config.rows[row]["comb"], config.rows[row]["comb_offset"]))
               for row in config.enabled_rows())


# whole engine

class Engine:

    def __init__(self):
        self.registers = dict(DEFAULTS)
        self.timeline = TransmitTimeline()
        self.results = ResultsBank()
        self.banks = [RowBanks(row) for row in range(TRP_ROWS)]
        self.core_reset()

    def core_reset(self):
        self.core_config = Configuration(DEFAULTS)
        self.timeline.reset()
        self.results.clear()
        self.stream_error = False
        self.late_start = False
        self.occasions = 0
        self.report_pending = False
        self.report_waiting = None

    def ring_reset(self):
        # a REPORT already in the core still waits for the result unit, but the ring no longer shows it pending
        self.registers = dict(DEFAULTS)
        self.report_pending = False

    def write(self, address, data):
        """Writes a configuration register or REPORT_RANGE. Returns False for a write the ring refuses."""
        if address not in WRITE_MASK:
            raise ValueError(f"write to {address:#06x} is not a configuration write")
        if address == ADDRESS["REPORT_RANGE"] and self.report_pending:
            return False
        self.registers[address] = data & WRITE_MASK[address]
        return True

    def slot_count(self):
        # the timeline follows the register from its write on, not the copy that START takes
        return self.registers[ADDRESS["SLOT_COUNT"]] & 0xFFFFF

    def event(self, word):
        self.timeline.event(word, self.slot_count())

    def clear(self):
        """CLEAR written to COMMAND. Returns False if the ring refuses it because a REPORT is pending."""
        if self.report_pending:
            return False
        self.results.clear()
        self.stream_error = False
        self.late_start = False
        self.timeline.overflow = False
        return True

    # REPORT queue: the result unit holds one REPORT until it can start it, and the ring shows that REPORT
    # pending and refuses the next one until then. A report that has started no longer counts.

    def issue_report(self):
        """REPORT written to COMMAND. Returns False if the ring refuses it."""
        if self.report_pending:
            return False
        value = self.registers[ADDRESS["REPORT_RANGE"]]
        self.report_pending = True
        self.report_waiting = (value & 0x3F, (value >> 8) & 0x3F)
        return True

    def start_report(self):
        """The result unit starts the waiting REPORT. Returns its words."""
        if self.report_waiting is None:
            return []
        first, last = self.report_waiting
        self.report_pending = False
        self.report_waiting = None
        return self.results.report(first, last)

    def report(self):
        """REPORT with the result unit idle: taken at once"""
        if not self.issue_report():
            raise ValueError("REPORT refused while an earlier REPORT is pending")
        return self.start_report()

    def _ingest_profile(self, config, beats, position, first_profile):
        while position < len(beats):
            _, _, tuser = beats[position]
            if (tuser >> 4) & 1 and (tuser & 0xF) == config.tag:
                break
            if not first_profile:
                self.stream_error = True
            position += 1
        else:
            raise ValueError("stream ended before the first beat of a profile")
        saturated = {}
        for row in config.enabled_rows():
            setting = config.rows[row]
            comb = setting["comb"]
            symbols = []
            saturated[row] = 0
            for index, residue in enumerate(residues(comb, setting["comb_offset"])):
                count = symbol_re_count(comb, residue)
                beat_count = -(-count // 2)
                if position + beat_count > len(beats):
                    raise ValueError("stream ended inside a profile")
                re_i = []
                re_q = []
                for beat in range(beat_count):
                    tdata, tlast, _ = beats[position + beat]
                    if bool(tlast) != (beat == beat_count - 1):
                        self.stream_error = True
                    for re_index, (value_i, value_q) in enumerate(beat_res(tdata)):
                        if 2 * beat + re_index < count:
                            re_i.append(value_i)
                            re_q.append(value_q)
                position += beat_count
                initial = c_init(setting["sequence_id"], config.slot_in_frame, setting["first_symbol"] + index)
                c = gold(initial, 2 * count)
                out_i, out_q, clipped = descramble(re_i, re_q, c[0::2], c[1::2], config.re_shift)
                saturated[row] += clipped
                symbols.append((out_i, out_q))
            write_row(self.banks[row], comb, setting["comb_offset"], symbols)
        return position, saturated

    def start(self, beats=(), events_after=()):
        """Runs one occasion from START to its last results write. Returns the occasion's detail.

        beats is the stream as the source holds it. The ingest takes no beat after the last beat of a
        profile until it opens for the next one, so the beats behind the occasion's last profile stay at
        the source, and detail["beats_taken"] counts the beats the occasion took."""
        config = Configuration(self.registers)
        self.core_config = config
        detail = {"refused": False, "rows": {}, "beats_taken": 0}
        slot_count = self.slot_count()
        nta = self.timeline.recorded(config.occasion_slot)
        if nta is None and not self.timeline.ahead(config.occasion_slot, slot_count):
            self.late_start = True
            detail["refused"] = True
            for word in events_after:
                self.event(word)
            return detail
        rows = config.enabled_rows()
        if not rows:
            for word in events_after:
                self.event(word)
            self.occasions += 1
            detail["nta"] = nta
            return detail

        phases = nco_phases(config.lag_base, config.lag_step)
        power = {row: None for row in rows}
        accumulators = {row: [] for row in rows}
        saturated = {row: 0 for row in rows}
        clipped = {row: 0 for row in rows}
        held = {row: 0 for row in rows}
        position = 0
        for profile in range(config.profiles):
            position, profile_saturated = self._ingest_profile(config, beats, position, profile == 0)
            for row in rows:
                saturated[row] += profile_saturated[row]
                re_i, re_q = feed_row(self.banks[row], config.rows[row]["comb"])
                acc_i, acc_q = correlate(re_i, re_q, phases)
                accumulators[row].append((acc_i, acc_q))
                q = lag_power(acc_i, acc_q, config.power_shift)
                shifted = np.concatenate([acc_i, acc_q]) >> config.power_shift
                clipped[row] += int(np.count_nonzero((shifted < -32768) | (shifted > 32767)))
                if profile:
                    held[row] += int(np.count_nonzero(power[row] + q > PROFILE_MAX))
                power[row] = accumulate_power(power[row], q, profile == 0)
        detail["beats_taken"] = position

        # the wait ends at the record of the occasion slot, or without an N_TA at the first record past it
        passed = False
        if nta is None:
            for word in events_after:
                self.event(word)
                if nta is None and not passed and (word >> 60) & 0xF == EVENT_SLOT_START:
                    slot = word & 0xFFFFF
                    if slot == config.occasion_slot:
                        nta = self.timeline.records[-1][1]
                    elif 1 <= (slot - config.occasion_slot) % slot_count <= slot_count // 2 - 1:
                        passed = True
            if nta is None and not passed:
                raise ValueError("occasion slot never recorded")
        else:
            for word in events_after:
                self.event(word)
        detail["nta"] = nta
        if passed:
            self.late_start = True
            self.occasions += 1
            detail["dropped"] = True
            return detail

        for row in rows:
            setting = config.rows[row]
            fp, first = first_path(power[row], config.peak_factor, config.noise_factor)
            entry = dict(first)
            entry.update({"fp": fp, "power": power[row], "accumulators": accumulators[row],
                          "saturated_res": saturated[row],
                          "saturated_lags": clipped[row], "held_sums": held[row], "trp_id": setting["trp_id"]})
            if fp is None:
                self.results.miss(setting["trp_id"])
                entry["rxtx"] = None
            else:
                value = rxtx_value(fp, config.lag_scale, config.rx_offset, nta, config.ta_offset)
                entry["rxtx"] = value
                self.results.hit(setting["trp_id"], value)
            detail["rows"][row] = entry
        self.occasions += 1
        return detail
