import argparse
import importlib
import math
import random
import sys
from pathlib import Path

import numpy as np

SLOTS = 8
SEED_COUNT = 11
START_BLOCK = 4
FIRST_BLOCK = 6
BOUNDARIES = (1 << 14, 1 << 20, 1 << 26)
TOP = 1 << 31
RANDOM_PER_EXPONENT = 24

# Loop registers: L = 1, N = 2, DSHIFT = 3, loops on
GAIN_CARRIER = (321 << 16) | 1234
GAIN_CODE = (777 << 16) | 2500
LOOP = (1 << 16) | (3 << 10) | (1 << 4)


def load_model(folder):
    folder = Path(folder).resolve()
    sys.path.insert(0, str(folder.parent))
    track = importlib.import_module(folder.name + ".track")
    engine = importlib.import_module(folder.name + ".engine")
    packets = importlib.import_module(folder.name + ".packets")
    return track, engine, packets


def squares_below(limit):
    """Largest sum of two squares below limit, as (i, q)."""
    best = (0, 0)
    for i in range(math.isqrt(limit) + 1):
        q = math.isqrt(limit - 1 - i * i) if i * i < limit else -1
        if q >= 0 and i * i + q * q > best[0] ** 2 + best[1] ** 2:
            best = (i, q)
    return best


# NOISE PAIRS
def edge_pairs():
    pairs = [(0, 0), (1, 0), (0, -1)]
    for boundary in BOUNDARIES:
        root = math.isqrt(boundary)
        below = squares_below(boundary)
        pairs += [below, (-below[1], below[0]), (root, 0), (0, -root), (-root, 1), (1, root)]
    pairs += [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767), (-32768, 0), (0, 32767)]
    return pairs


def random_pairs(rng, exponent):
    low = 0 if exponent == 0 else BOUNDARIES[exponent - 1]
    high = BOUNDARIES[exponent] if exponent < 3 else TOP + 1
    pairs = []
    while len(pairs) < RANDOM_PER_EXPONENT:
        power = int(math.exp(rng.uniform(math.log(max(low, 1)), math.log(high))))
        i = rng.randint(0, math.isqrt(power))
        q = math.isqrt(power - i * i)
        i = -i if rng.random() < 0.5 else i
        q = -q if rng.random() < 0.5 else q
        if rng.random() < 0.5:
            i, q = q, i
        if -32768 <= i <= 32767 and -32768 <= q <= 32767 and low <= i * i + q * q < high:
            pairs.append((i, q))
    return pairs


def noise_sum(rng, value):
    """24-bit sum whose bits 23:8 are value, with random low bits."""
    return value * 256 + rng.randint(0, 255)


# LAG PROFILE
def lag_bank(rng):
    peak = rng.randint(0, 31)
    amplitude = rng.randint(2000, 30000)
    bank = np.zeros((32, 2), dtype=np.int64)
    for lag in range(32):
        distance = abs(lag - peak)
        level = amplitude * (10 - distance) // 10 if distance < 10 else 0
        bank[lag, 0] = max(-32768, min(32767, level * 3 // 5 + rng.randint(-1000, 1000)))
        bank[lag, 1] = max(-32768, min(32767, -level * 4 // 5 + rng.randint(-1000, 1000)))
    return bank


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder of the reference model package")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--without-exponent", type=int, action="append", default=[],
                        help="leave out every case whose field has this exponent")
    arguments = parser.parse_args()

    track, engine, packets = load_model(arguments.model)
    rng = random.Random(arguments.seed)
    registers = track.LoopRegisters(GAIN_CARRIER, GAIN_CODE, LOOP)

    # Seeds and restart of every slot
    seeds = []
    trackers = []
    for slot in range(SLOTS):
        words = [rng.getrandbits(32) for _ in range(SEED_COUNT)]
        words[0] = slot + 3
        words[9] &= 0x7FFFFFFF
        words[10] &= 0xFFFF
        seeds.append(words)
        tracker = track.SlotTracker()
        tracker.restart(words)
        trackers.append(tracker)

    pairs = edge_pairs()
    for exponent in range(4):
        pairs += random_pairs(rng, exponent)
    pairs = [p for p in pairs
             if track.noise_power_field(p[0] ** 2 + p[1] ** 2) >> 14 not in arguments.without_exponent]

    # One lag interval end a block, so each slot ends every eight blocks. At
    # two a block the scans fell behind, and a slot's next end came before its
    # record had left.
    lines = []
    banks = [0] * SLOTS
    counts = [0] * 4
    for index, (value_i, value_q) in enumerate(pairs):
        block = FIRST_BLOCK + index
        slot = (block % 4) + 4 * ((block // 4) % 2)
        bank = lag_bank(rng)
        end = engine.LagEnd(
            bank=bank, window=rng.getrandbits(16), slips=rng.getrandbits(16),
            direct_code=rng.getrandbits(32), translated_code=rng.getrandbits(32),
            direct_rate=rng.getrandbits(32), translated_rate=rng.getrandbits(32),
            noise_i=noise_sum(rng, value_i), noise_q=noise_sum(rng, value_q))
        record, _ = trackers[slot].lag_end(registers, slot, seeds[slot][0] & 0x3F, block, end)
        beats = packets.pack_record(record)
        counts[record.translated_noise >> 14] += 1

        words = [slot, block, banks[slot], end.noise_i & 0xFFFFFF, end.noise_q & 0xFFFFFF,
                 end.window, end.slips, end.direct_code, end.translated_code,
                 end.direct_rate, end.translated_rate]
        words += [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in bank]
        words += beats
        lines.append(" ".join(f"{w:x}" for w in words))
        banks[slot] ^= 1

    with open(arguments.out, "w") as out:
        out.write(f"{len(lines):x} {GAIN_CARRIER:x} {GAIN_CODE:x} {LOOP:x} {START_BLOCK:x}\n")
        for words in seeds:
            out.write(" ".join(f"{w:x}" for w in words) + "\n")
        out.write("\n".join(lines) + "\n")
    print(f"vectors: {len(lines)} cases, exponent 0 to 3: {counts[0]} {counts[1]} {counts[2]} {counts[3]}")


if __name__ == "__main__":
    main()
