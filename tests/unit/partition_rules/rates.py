import argparse
import importlib
import random
import sys
from pathlib import Path

import numpy as np

# 1023 chips in exactly 1024 samples, so that a lag interval at L = 1 is 16 blocks
FAST_CODE_RATE = 0xFFC00000
FIRST_BLOCK = 100
START_BLOCK = FIRST_BLOCK + 1
EPOCH_CHIPS = 1023 - 5 * 64    # first epoch five blocks after the load


def load_model(folder):
    folder = Path(folder).resolve()
    sys.path.insert(0, str(folder.parent))
    modules = {}
    for name in ("chip", "ca", "packets"):
        modules[name] = importlib.import_module(folder.name + "." + name)
    return modules


def main():
    parser = argparse.ArgumentParser(description="Vectors of the record-rate case")
    parser.add_argument("--model", required=True)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--code-rate", type=lambda text: int(text, 0), default=FAST_CODE_RATE)
    args = parser.parse_args()

    model = load_model(args.model)
    chip, ca, packets = model["chip"], model["ca"], model["packets"]
    rng = random.Random(args.seed)
    slots = 4 * args.engines

    # LOOP REGISTERS: L = 1, N = 1, loops on, nonzero gains
    gain_carrier = (rng.randint(1, 0xFFFF) << 16) | rng.randint(1, 0xFFFF)
    gain_code = (rng.randint(1, 0xFFFF) << 16) | rng.randint(1, 0xFFFF)
    loop = (1 << 16) | (rng.randint(0, 3) << 10)

    # SEED SETS: one code rate and code phase, for both codes, in every slot
    partition = chip.Partition(0)
    partition.seeds = []
    partition.pending = [True] * slots
    partition.contexts = [chip.SlotContext() for _ in range(slots)]
    partition.trackers = [chip.SlotTracker() for _ in range(slots)]
    partition.registers.gain_carrier = gain_carrier
    partition.registers.gain_code = gain_code
    partition.registers.loop = loop
    writes = [(0x100, gain_carrier), (0x101, gain_code), (0x102, loop)]
    for slot in range(slots):
        prn = slot + 1
        seeds = [
            prn,
            rng.randint(-0x8000, 0x8000) & 0xFFFFFFFF,
            rng.getrandbits(32),
            args.code_rate,
            0x4000_0000,
            ca.state_word(prn, EPOCH_CHIPS),
            rng.randint(-0x4000, 0x4000) & 0xFFFFFFFF,
            rng.getrandbits(32),
            0x4000_0000,
            ca.state_word(prn, EPOCH_CHIPS, previous_field=False),
            rng.randint(-20, 20) & 0xFFFF,
            START_BLOCK,
        ]
        partition.seeds.append(seeds)
        writes += [((slot << 4) | index, value) for index, value in enumerate(seeds)]
        writes.append(((slot << 4) | 12, 0))

    # BLOCKS OF RANDOM SAMPLES, THE SAME FOR EVERY PASS OF A BLOCK
    samples = np.array([rng.getrandbits(16) for _ in range(64 * args.blocks)], dtype=np.int64)
    direct = chip.decode_samples(samples >> 8)
    translated = chip.decode_samples(samples & 0xFF)
    records = []
    for k in range(args.blocks):
        window = slice(64 * k, 64 * (k + 1))
        for slot in range(slots):
            partition.run_slot(slot, FIRST_BLOCK + k, (direct[0][window], direct[1][window]),
                               (translated[0][window], translated[1][window]), records)

    # The local slot's bit 3 stands in beat 4 bit 32.
    with open(args.out, "w") as out:
        for value in (slots, args.blocks, FIRST_BLOCK, len(writes), len(records)):
            out.write(f"{value:016X}\n")
        for address, data in writes:
            out.write(f"{(address << 32) | data:016X}\n")
        for value in samples:
            out.write(f"{int(value):016X}\n")
        for _, _, slot, beats in records:
            beats = list(beats)
            beats[0] = (beats[0] & ~(7 << 60)) | ((slot & 7) << 60)
            beats[4] |= (slot >> 3) << 32
            for beat in beats:
                out.write(f"{beat:016X}\n")
    print(f"vectors: {slots} slots, {args.blocks} blocks, code rate {args.code_rate:08X}, {len(records)} records")


if __name__ == "__main__":
    main()
