"""Writes the testbench inputs and expected results under tests/cases/."""

import os

import numpy as np

import saloum_model as m

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PHASE_STEP = 0x100000
BLOCK_START = 400


def idle_samples(cycles, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 256, (cycles, m.SAMPLES))


def lane_entry(row, valid):
    word = 0
    for k in range(m.SAMPLES):
        word |= int(row[k]) << (8 * k)
    return "%x%032x" % (int(valid), word)


def phases_for(config):
    # with valid low the phase advances by F from an unknown cycle, so every
    # multiple of F that can occur is a candidate
    if config.nominal_freq == 0:
        return [0]
    assert config.nominal_freq % PHASE_STEP == 0
    return [c * PHASE_STEP for c in range(1 << 24 - 20)]


def write_case(name, lanes):
    """lanes: eight (samples, valid, config) tuples of one length."""
    folder = os.path.join(ROOT, name)
    os.makedirs(folder, exist_ok=True)
    length = len(lanes[0][1])
    info = [length]
    counts = []
    streams = []
    for lane, (samples, valid, config) in enumerate(lanes):
        assert len(valid) == length
        with open(os.path.join(folder, "lane%d.hex" % lane), "w") as out:
            for n in range(length):
                out.write(lane_entry(samples[n], valid[n]) + "\n")
        phases = phases_for(config)
        counts.append(len(phases))
        with open(os.path.join(folder, "expect%d.hex" % lane), "w") as out:
            for phase in phases:
                errors, locks, edges = m.lane_stream(samples, valid, config, phase=phase)
                if phase == 0:
                    streams.append(errors)
                for n in range(length):
                    out.write("%04x%x%02x\n" % (edges[n], locks[n], errors[n] & 0xFF))
    info += [config.word() for _, _, config in lanes]
    info += counts
    with open(os.path.join(folder, "info.hex"), "w") as out:
        for value in info:
            out.write("%016x\n" % value)
    return streams


def write_sums(name, streams):
    """Sums and peaks of one search of the blocks starting at BLOCK_START."""
    blocks = np.array([s[BLOCK_START:BLOCK_START + m.BLOCK_WORDS] for s in streams])
    sums, _ = m.search(blocks)
    with open(os.path.join(ROOT, name, "sums.hex"), "w") as out:
        for i in range(m.LANES):
            for n in range(m.LANES * m.MAX_LAG):
                out.write("%016x\n" % (int(sums[i, n // m.MAX_LAG, n % m.MAX_LAG]) & m.MASK64))
        for value, lag in m.peaks(sums):
            out.write("%016x\n" % ((value & m.MASK48) | lag << 48))


def nrz_lane(length, idle, seed, config=None, **link):
    samples = np.vstack([idle_samples(idle, seed + 1000),
                         m.nrz_samples(length - idle, seed, **link)])
    valid = [0] * idle + [1] * (length - idle)
    return samples, valid, config or m.Config()


def idle_lane(length, seed, config=None):
    return idle_samples(length, seed), [0] * length, config or m.Config()


def gapped(lane, seed, idle):
    samples, valid, config = lane
    rng = np.random.default_rng(seed)
    valid = list(valid)
    n = idle + 40
    while n < len(valid):
        gap = int(rng.integers(1, 24))
        for k in range(n, min(n + gap, len(valid))):
            valid[k] = 0
        n += gap + int(rng.integers(8, 80))
    return samples, valid, config


def main():
    # sustained traffic, default configuration
    length = 1700
    workload = [nrz_lane(length, 64, 100 + i, skew=0.11 * i + 0.05, jitter=0.012,
                         rise=1.0 + 0.1 * i, low=40 + 3 * i, high=215 - 2 * i)
                for i in range(m.LANES)]
    streams = write_case("workload", workload)
    write_sums("workload", streams)

    # loop response, one configuration per lane
    length = 1800
    idle = 96
    cdr = [
        nrz_lane(length, idle, 200, skew=0.2, jitter=0.012),
        nrz_lane(length, idle, 201, m.Config(threshold=0x60, kp_shift=10, ki_shift=5),
                 low=20, high=200, jitter=0.015),
        nrz_lane(length, idle, 202, m.Config(kp_shift=14, ki_shift=9), skew=0.6, jitter=0.02),
        nrz_lane(length, idle, 203, m.Config(ui_step=0x2000, kp_shift=11), ui=8.0, rise=2.0, jitter=0.01),
        nrz_lane(length, idle, 204, m.Config(ui_step=0x3F00, nominal_freq=0xF00000),
                 ui=4.0 * 0x4000 / 0x3F00, jitter=0.01),
        nrz_lane(length, idle, 205, m.Config(nominal_freq=0x100000, ki_shift=8), ui=3.9375, jitter=0.01),
        nrz_lane(length, idle, 206, m.Config(ki_shift=8, kp_shift=13), ui=3.9375, jitter=0.01),
        gapped(nrz_lane(length, idle, 207, m.Config(threshold=0x90, kp_shift=9, ki_shift=3), jitter=0.012),
               307, idle),
    ]
    write_case("cdr", cdr)

    # programmed configuration across a lane reset and a core reset
    length = 1400
    programmed = [m.Config(threshold=0x70 + 4 * i, kp_shift=9 + i % 4, ki_shift=3 + i % 5,
                           ui_step=0x4000 if i % 2 else 0x4100)
                  for i in range(m.LANES)]
    write_case("config_a", [nrz_lane(length, idle, 300 + i, programmed[i], skew=0.07 * i, jitter=0.012)
                            for i in range(m.LANES)])
    write_case("config_b", [nrz_lane(length, idle, 310 + i, programmed[i], skew=0.05 * i, jitter=0.012)
                            if i < 4 else idle_lane(length, 320 + i, programmed[i])
                            for i in range(m.LANES)])
    write_case("config_c", [idle_lane(length, 330 + i) if i < 4 else
                            nrz_lane(length, idle, 340 + i, skew=0.09 * i, jitter=0.012)
                            for i in range(m.LANES)])


if __name__ == "__main__":
    main()
