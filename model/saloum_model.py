"""Bit-exact reference model of Saloum-LJC, written from doc/interface.rst."""

import numpy as np

LANES = 8
SAMPLES = 16
MAX_LAG = 32
BLOCK_WORDS = 1024
MAX_EDGES = 4
SUM_BITS = 48
SUM_MAX = (1 << (SUM_BITS - 1)) - 1
SUM_MIN = -(1 << (SUM_BITS - 1))
LOCK_CYCLES = 256
LOCK_LIMIT = 32

OP_NOP = 0
OP_CONFIG = 1
OP_CAPTURE = 2
OP_SEARCH = 3
OP_CLEAR = 4
OP_STATUS = 5
OP_READ_COV = 6
OP_READ_PEAKS = 7
OP_READ_BLOCK = 8
OP_READ_CONFIG = 9

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


class Config:
    def __init__(self, threshold=0x80, kp_shift=12, ki_shift=6, ui_step=0x4000, nominal_freq=0):
        self.threshold = threshold
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.ui_step = ui_step
        self.nominal_freq = nominal_freq

    def word(self):
        return (self.threshold
                | self.kp_shift << 8
                | self.ki_shift << 12
                | self.ui_step << 16
                | self.nominal_freq << 32)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFF, word >> 8 & 0xF, word >> 12 & 0xF, word >> 16 & 0xFFFF, word >> 32 & MASK24)


CFG_RESET = Config().word()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


# edge finder and crossing timer

def kept_crossings(samples, valid, threshold):
    """Kept pairs of every cycle as lists of (k, a, b)."""
    samples = np.asarray(samples, dtype=np.int64)
    kept = []
    previous_last = 0
    previous_valid = False
    for n in range(len(samples)):
        pairs = []
        if valid[n]:
            row = samples[n]
            for k in range(SAMPLES):
                if k == 0:
                    if not previous_valid:
                        continue
                    before = previous_last
                else:
                    before = int(row[k - 1])
                after = int(row[k])
                if (before >= threshold) != (after >= threshold):
                    pairs.append((k, before - threshold, after - threshold))
                    if len(pairs) == MAX_EDGES:
                        break
            previous_last = int(row[SAMPLES - 1])
        previous_valid = bool(valid[n])
        kept.append(pairs)
    return kept


def crossing_time(k, a, b):
    frac = min(63, (64 * abs(a)) // (abs(a) + abs(b)))
    return 64 * k + frac


def error_word(pairs, ui_step, phase):
    if not pairs:
        return 0
    total = 0
    for k, a, b in pairs:
        tc = crossing_time(k, a, b)
        total += signed(((tc * ui_step) >> 6) + (phase >> 8), 16)
    return sat(total >> 8, 8)


# cdr loop

def lane_stream(samples, valid, config, phase=0, freq=None):
    """Error word, lock and edge count of every cycle.

    phase and freq are the loop registers at cycle 0, with no error word in
    flight. Cycle n uses the phase held at n + 4, E(n) enters F at n + 6 and
    P at n + 7.
    """
    if freq is None:
        freq = config.nominal_freq
    kept = kept_crossings(samples, valid, config.threshold)
    count = len(kept)
    errors = np.zeros(count, dtype=np.int64)
    locks = np.zeros(count, dtype=np.int64)
    edges = np.zeros(count, dtype=np.int64)

    # p_at[m] is P in cycle m, f_at[m] is F in cycle m
    p_at = [phase & MASK24]
    f_at = [freq & MASK24]
    run = 0
    edge_total = 0

    def error_at(m):
        return int(errors[m]) if 0 <= m < count else 0

    def extend(target):
        while len(p_at) <= target:
            m = len(p_at) - 1
            e = error_at(m - 6)
            if len(f_at) <= m:
                f_at.append((f_at[m - 1] - (e << config.ki_shift)) & MASK24)
            p_at.append((p_at[m] + f_at[m] - (e << config.kp_shift)) & MASK24)

    for n in range(count):
        extend(n + 4)
        e = error_word(kept[n], config.ui_step, p_at[n + 4])
        errors[n] = e
        run = run + 1 if abs(e) < LOCK_LIMIT else 0
        locks[n] = 1 if run >= LOCK_CYCLES else 0
        edge_total = (edge_total + len(kept[n])) & MASK16
        edges[n] = edge_total
    return errors, locks, edges


# capture and search

def search(blocks, sums=None, overflow=None):
    """One search of eight captured blocks into the 48-bit sums."""
    blocks = np.asarray(blocks, dtype=np.int64)
    if sums is None:
        sums = np.zeros((LANES, LANES, MAX_LAG), dtype=object)
    if overflow is None:
        overflow = [False] * LANES
    for i in range(LANES):
        for j in range(LANES):
            for lag in range(MAX_LAG):
                product = int(np.dot(blocks[i, :BLOCK_WORDS - lag], blocks[j, lag:]))
                total = int(sums[i, j, lag]) + product
                if total > SUM_MAX or total < SUM_MIN:
                    overflow[i] = True
                    total = sat(total, SUM_BITS)
                sums[i, j, lag] = total
    return sums, overflow


def peaks(sums):
    """Largest sum and its lag of each pair, lowest lag on a tie."""
    result = []
    for i in range(LANES):
        for j in range(LANES):
            values = [int(v) for v in sums[i, j]]
            best = max(values)
            result.append((best, values.index(best)))
    return result


# result packets

def header(opcode, lane=0, body=0):
    return (opcode << 60 | (lane & 0xF) << 56 | body) & MASK64


def done_body(invalid_flags, overflow_flags, block_valid, search_count):
    return (invalid_flags << 48 | overflow_flags << 40 | int(block_valid) << 39
            | (search_count & MASK16) << 16)


def cov_packet(lane, sums):
    beats = [header(OP_READ_COV, lane)]
    for n in range(LANES * MAX_LAG):
        beats.append(int(sums[lane, n // MAX_LAG, n % MAX_LAG]) & MASK64)
    return beats


def peaks_packet(peak_list, valid):
    beats = [header(OP_READ_PEAKS, 0, int(valid))]
    for value, lag in peak_list:
        beats.append((value & MASK48) | lag << 48)
    return beats


def block_packet(lane, block):
    beats = [header(OP_READ_BLOCK, lane)]
    for n in range(BLOCK_WORDS // 8):
        word = 0
        for b in range(8):
            word |= (int(block[8 * n + b]) & 0xFF) << (8 * b)
        beats.append(word)
    return beats


def config_packet(lane, word):
    return [header(OP_READ_CONFIG, lane), word]


def lane_status_beat(lock, overflow, underflow, invalid, level_block, level_now, edge_count):
    return (int(lock) | int(overflow) << 1 | int(underflow) << 2 | int(invalid) << 3
            | level_block << 8 | level_now << 16 | (edge_count & MASK16) << 32)


# elastic buffer

def elastic_buffer(theta, drift, depth=8, start_level=2, drift_begin=200, drift_cycles=1000, cycles=3000):
    """Write-side overflow and read-side underflow of one buffer.

    Lane edges sit theta ns after core edges and move by drift ns (positive
    is later) over drift_cycles. Pointers are registered in their own domain
    and pass through two flops of the other.
    """
    events = []
    for k in range(cycles):
        shift = 0.0
        if k > drift_begin:
            shift = drift * min(1.0, (k - drift_begin) / drift_cycles)
        events.append((k + theta + shift, 1))
        events.append((float(k), 0))
    events.sort()
    write = read = 0
    write_sync = [0, 0]
    read_sync = [0, 0]
    started = False
    overflow = underflow = False
    for _, is_write in events:
        if is_write:
            level = write - read_sync[1]
            read_sync = [read, read_sync[0]]
            if level >= depth:
                overflow = True
            else:
                write += 1
        else:
            level = write_sync[1] - read
            write_sync = [write, write_sync[0]]
            if not started:
                started = level >= start_level
                if started:
                    read += 1
            elif level <= 0:
                underflow = True
            else:
                read += 1
    return overflow, underflow


def drift_margin(theta, direction, step=0.05, limit=8.0):
    """Smallest drift in one direction that raises a flag."""
    drift = 0.0
    while drift <= limit:
        overflow, underflow = elastic_buffer(theta, direction * drift)
        if overflow or underflow:
            return drift
        drift += step
    return None


# test inputs

def nrz_samples(cycles, seed, ui=4.0, skew=0.0, jitter=0.03, rise=1.2, low=48, high=208, noise=1.5):
    """Jittered NRZ data sampled 16 per lane cycle, as unsigned codes.

    ui and rise are in samples, skew and jitter (rms) in UI.
    """
    rng = np.random.default_rng(seed)
    times = np.arange(cycles * SAMPLES, dtype=np.float64)
    units = int(times[-1] / ui) + 4
    bits = rng.integers(0, 2, units + 1)
    edges = (np.arange(units + 1) + skew) * ui + rng.normal(0.0, jitter * ui, units + 1)
    nearest = np.clip(np.rint((times - skew * ui) / ui).astype(np.int64), 1, units)
    before = bits[nearest - 1]
    after = bits[nearest]
    ramp = np.clip((times - edges[nearest]) / rise + 0.5, 0.0, 1.0)
    level = before + (after - before) * ramp
    codes = low + (high - low) * level + rng.normal(0.0, noise, times.size)
    return np.clip(np.rint(codes), 0, 255).astype(np.int64).reshape(cycles, SAMPLES)
