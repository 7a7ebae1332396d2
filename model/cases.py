import argparse
import os
import sys
from dataclasses import dataclass, field

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from . import chip, packets as pk, seeds
from .engine import SAMPLES
from .packets import unpack_record
from .stimulus import Satellite, generate

# The fastest a testbench can send a packet of 8 writes at 50 MHz (52 bytes and one
# idle cycle), and a slow rate; every case must give the same records at both.
FASTEST_PACKET = 53 * 20e-9
SLOW_PACKET = 2.0e-6

# No lag interval may end in the last blocks of a case or soon after it, so that the
# record count does not depend on what the testbench drives after the last sample.
MARGIN_BEFORE = 4
MARGIN_AFTER = 12
IGNORED_ADDRESS = 0x5000


@dataclass
class Assignment:
    partition: int
    slot: int
    satellite: Satellite
    start_block: int
    doppler_error: float = 0.0
    code_error: float = 0.0
    phase_error: float = 0.0
    window_error: int = 0
    offset_error: float = 0.0

    @property
    def global_slot(self):
        return 8 * self.partition + self.slot


@dataclass
class Loops:
    kp: int = 12
    ki: int = 3
    kc: int = 60
    kf: int = 7
    interval: int = 1
    noncoherent: int = 1
    dshift: int = 1
    loops_on: bool = True


@dataclass
class Case:
    name: str
    description: str
    blocks: int
    satellites: list
    stimulus_seed: int
    noise: float = 2.0
    translator_offset: float = 0.0
    groups: list = field(default_factory=list)    # lists of writes, each starting a packet
    adc_delay_ps: int = 0
    skip_first_records: bool = False    # compare from the first full interval of every slot


# HOST SEEDS
def host_seeds(assignment, translator_offset):
    satellite = assignment.satellite
    start = SAMPLES * assignment.start_block
    window = round(satellite.delay) - 16 + assignment.window_error
    doppler = satellite.doppler + assignment.doppler_error
    return seeds.seed_set(
        prn=satellite.prn,
        code_phase=satellite.code_phase_at(start) + assignment.code_error,
        doppler=doppler,
        carrier_phase=satellite.carrier_at(start) + assignment.phase_error,
        window=window,
        translated_code_phase=satellite.code_phase_at(start - window) + assignment.code_error,
        translator_offset=translator_offset + assignment.offset_error,
        translated_carrier_phase=(satellite.translated_carrier_at(start, translator_offset)
                                  + assignment.phase_error),
        start_block=assignment.start_block)


def setup_writes(assignments, loops, translator_offset):
    writes = []
    for partition in sorted({a.partition for a in assignments}):
        writes += seeds.loop_writes(partition, loops.kp, loops.ki, loops.kc, loops.kf,
                                    loops.interval, loops.noncoherent, loops.dshift,
                                    loops.loops_on)
    enable = 0
    for a in assignments:
        enable |= 1 << a.global_slot
    writes += seeds.slot_enable_write(enable)
    for a in assignments:
        writes += seeds.slot_writes(a.partition, a.slot, host_seeds(a, translator_offset))
    return writes


def seed_writes(assignments, translator_offset):
    writes = []
    for a in assignments:
        writes += seeds.slot_writes(a.partition, a.slot, host_seeds(a, translator_offset))
    return writes


def packetize(groups):
    packet_list = []
    for writes in groups:
        packet_list += [writes[i:i + pk.MAX_WRITES] for i in range(0, len(writes), pk.MAX_WRITES)]
    return packet_list


# CASES
def workload_case():
    rng = np.random.default_rng(1001)
    offset = 2750.0
    assignments = []
    for g in range(32):
        satellite = Satellite(
            prn=g + 1, code_phase=rng.uniform(0, 1023), doppler=rng.uniform(-4000, 4000),
            amplitude=0.3, carrier_phase=rng.uniform(0, 1), delay=rng.uniform(6, 40),
            carrier_phase_translated=rng.uniform(0, 1), bit_phase=int(rng.integers(0, 20)))
        assignments.append(Assignment(
            partition=g // 8, slot=g % 8, satellite=satellite, start_block=48,
            doppler_error=rng.normal(0, 10), code_error=rng.normal(0, 0.08),
            phase_error=rng.normal(0, 0.05), window_error=int(rng.integers(-3, 4)),
            offset_error=rng.normal(0, 5)))
    case = Case(
        name="workload",
        description=("All 32 slots are busy, eight in each partition with PRN 1 to 32, "
                     "loops on, L = 1 and N = 1. Records that end before the first full "
                     "lag interval of every slot are counted but not compared."),
        blocks=1000, satellites=[a.satellite for a in assignments], stimulus_seed=2001,
        noise=2.0, translator_offset=offset, adc_delay_ps=11000)
    case.groups = [setup_writes(assignments, Loops(), offset)]
    case.skip_first_records = True
    return case


def track_case():
    rng = np.random.default_rng(1002)
    offset = -1830.0
    layout = [(0, 0, 3, 0.45), (0, 1, 7, 0.12), (0, 4, 12, 0.45), (0, 5, 19, 0.12),
              (2, 2, 22, 0.45), (2, 3, 25, 0.12), (2, 6, 28, 0.45), (2, 7, 31, 0.12)]
    start_block = 48
    assignments = []
    for partition, slot, prn, amplitude in layout:
        satellite = Satellite(
            prn=prn, code_phase=rng.uniform(0, 1023), doppler=rng.uniform(-3500, 3500),
            amplitude=amplitude, carrier_phase=rng.uniform(0, 1), delay=rng.uniform(8, 30),
            carrier_phase_translated=rng.uniform(0, 1), bit_phase=int(rng.integers(0, 20)))
        assignments.append(Assignment(
            partition=partition, slot=slot, satellite=satellite, start_block=start_block,
            doppler_error=rng.normal(0, 15), code_error=rng.normal(0, 0.1),
            phase_error=rng.normal(0, 0.05), window_error=int(rng.integers(-3, 4)),
            offset_error=rng.normal(0, 8)))

    # PRN 28 arrives half a millisecond late, with a data bit edge in the translated copy
    # at the translated epoch that ends its first full lag interval
    delayed = assignments[6].satellite
    delayed.delay = 0.5e-3 * chip.SAMPLE_RATE
    edge_sample = SAMPLES * (start_block + 720)
    period = int(np.floor(delayed.translated_code_phase_at(edge_sample) / 1023))
    delayed.bit_phase = (-period) % 20
    bit = int(delayed.bit_index(np.array(float(period * 1023))))
    delayed.bit_flips = (bit,)

    case = Case(
        name="track",
        description=("Four satellites in partition 0 and four in partition 2 at two signal "
                     "levels (0.45 and 0.12 quantizer steps against a noise of 2.0 steps per "
                     "component), loops on, L = 1 and N = 2. PRN 28 (partition 2, slot 6) "
                     "has a differential delay of 0.5 ms and a data bit edge in its "
                     "translated copy; its lag intervals end on the translated epochs, so "
                     "the record after the edge keeps the full peak power of one interval."),
        blocks=1180, satellites=[a.satellite for a in assignments], stimulus_seed=2002,
        noise=2.0, translator_offset=offset, adc_delay_ps=23500)
    case.groups = [setup_writes(assignments, Loops(noncoherent=2), offset)]
    return case


def strong_case():
    start_block = 16
    offset = 4100.0
    satellites = [
        Satellite(prn=2, doppler=1520.0, amplitude=3.2, carrier_phase=0.3, delay=14.6,
                  carrier_phase_translated=0.7, code_phase=0.0),
        Satellite(prn=17, doppler=-2380.0, amplitude=3.2, carrier_phase=0.8, delay=19.2,
                  carrier_phase_translated=0.1, code_phase=0.0),
    ]
    # place the first epochs a few blocks after the start block
    for satellite, chips_left in zip(satellites, (33.0, 12.0)):
        at_start = satellite.code_phase_at(SAMPLES * start_block)
        satellite.code_phase = (1023 - chips_left) - (at_start - satellite.code_phase)
    # An eighth of a cycle off in phase puts the translated sums at 45 degrees, so that
    # both I and Q of the peak lags saturate.
    assignments = [Assignment(partition=1, slot=0, satellite=satellites[0], start_block=start_block,
                              doppler_error=6.0, code_error=0.05, phase_error=0.125),
                   Assignment(partition=1, slot=5, satellite=satellites[1], start_block=start_block,
                              doppler_error=-9.0, code_error=-0.07, phase_error=0.125)]
    loops = Loops(kp=9, ki=2, kc=34, kf=2, noncoherent=4, dshift=4)
    case = Case(
        name="strong",
        description=("Two satellites at full scale (3.2 quantizer steps each, noise 0.5) "
                     "with N = 4, standing in for a count of 64, which would need 64 ms. "
                     "The coherent lag sums saturate at 16 bits, so each interval adds at "
                     "most (2 x 32768^2) >> 6 = 33554432 to a noncoherent word; the fourth "
                     "records' peak powers are {peak4} after four intervals, where unshifted "
                     "powers would overflow a 32-bit word in the second."),
        blocks=1236, satellites=satellites, stimulus_seed=2003, noise=0.5,
        translator_offset=offset, adc_delay_ps=0)
    case.groups = [setup_writes(assignments, loops, offset)]
    return case


def idle_case():
    case = Case(
        name="idle",
        description="No satellite is assigned and SLOT_ENABLE is 0, so no record is sent.",
        blocks=480, satellites=[], stimulus_seed=2004, noise=1.5, adc_delay_ps=30000)
    case.groups = [seeds.slot_enable_write(0)]
    return case


def reseed_case():
    offset = 950.0
    first = Satellite(prn=5, code_phase=0.0, doppler=-640.0, amplitude=0.4, carrier_phase=0.15,
                      delay=22.3, carrier_phase_translated=0.4)
    second = Satellite(prn=9, code_phase=0.0, doppler=2210.0, amplitude=0.4, carrier_phase=0.55,
                       delay=17.8, carrier_phase_translated=0.9)
    for satellite, block, chips_left in ((first, 16, 112.0), (second, 600, 100 * 64 / 25)):
        at_start = satellite.code_phase_at(SAMPLES * block)
        satellite.code_phase = (1023 - chips_left) - (at_start - satellite.code_phase)
    a_first = Assignment(partition=1, slot=2, satellite=first, start_block=16,
                         doppler_error=8.0, code_error=0.06)
    a_second = Assignment(partition=1, slot=2, satellite=second, start_block=600,
                          doppler_error=-5.0, code_error=-0.04)
    filler = [(IGNORED_ADDRESS, 0)] * (50 * pk.MAX_WRITES)
    case = Case(
        name="reseed",
        description=("Partition 1 slot 2 loads PRN 5 at block 16. Fifty packets of writes "
                     "to an ignored address follow, so that the second seed set, PRN 9 with "
                     "START_BLOCK 600, arrives after block 16 (at least 57 us after reset at "
                     "the fastest packet rate). It loads inside PRN 5's running lag interval: "
                     "that interval gives no record, and the first PRN 9 record has the first "
                     "flag."),
        blocks=1112, satellites=[first, second], stimulus_seed=2005, noise=2.0,
        translator_offset=offset, adc_delay_ps=5000)
    case.groups = [setup_writes([a_first], Loops(), offset), filler,
                   seed_writes([a_second], offset)]
    return case


CASES = {
    "workload": workload_case,
    "track": track_case,
    "strong": strong_case,
    "idle": idle_case,
    "reseed": reseed_case,
}


# LENGTH AND CHECKS
def choose_blocks(end_blocks, target):
    for delta in sorted(range(-150, 151), key=abs):
        blocks = target + delta
        if not any(blocks - MARGIN_BEFORE <= e < blocks + MARGIN_AFTER for e in end_blocks):
            return blocks
    raise RuntimeError("no case length clear of lag interval ends")


def build(case):
    packet_list = packetize(case.groups)
    long_blocks = case.blocks + 170
    adc_d, adc_t = generate(case.satellites, SAMPLES * long_blocks, case.stimulus_seed,
                            noise=case.noise, translator_offset=case.translator_offset)
    long_records = chip.simulate(adc_d, adc_t, packet_list)
    blocks = choose_blocks([r[0] for r in long_records], case.blocks)
    samples = SAMPLES * blocks
    adc_d, adc_t = adc_d[:samples], adc_t[:samples]
    records = [r for r in long_records if r[0] < blocks]

    # the records depend on the samples before their block and not on packet timing
    for packet_time in (FASTEST_PACKET, SLOW_PACKET):
        if chip.simulate(adc_d, adc_t, packet_list, packet_time) != records:
            raise RuntimeError(f"{case.name}: records change at {packet_time * 1e6:.2f} us a packet")

    compare_from = 0
    if case.skip_first_records:
        first_ends = {}
        for block, partition, slot, _ in records:
            first_ends.setdefault((partition, slot), block)
        compare_from = max(first_ends.values()) + 1
    return adc_d, adc_t, packet_list, records, compare_from


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{int(value):0{digits}X}\n")


def write_case(case, root):
    adc_d, adc_t, packet_list, records, compare_from = build(case)
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    header = [len(adc_d), len(records), case.adc_delay_ps, compare_from, 1]
    write_hex(os.path.join(folder, "case.hex"), header, 8)
    write_hex(os.path.join(folder, "adc_d.hex"), adc_d, 2)
    write_hex(os.path.join(folder, "adc_t.hex"), adc_t, 2)
    pk.write_writes_hex(os.path.join(folder, "writes.hex"), packet_list)
    pk.write_expect_hex(os.path.join(folder, "expect.hex"), records)

    fourth = {}
    counts = {}
    for _, partition, slot, beats in records:
        counts[partition, slot] = counts.get((partition, slot), 0) + 1
        if counts[partition, slot] == 4:
            fourth[partition, slot] = unpack_record(beats).peak_power
    description = case.description.format(
        peak4=" and ".join(str(fourth[key]) for key in sorted(fourth)))
    with open(os.path.join(folder, "README.rst"), "w") as out:
        out.write(f"Generated by ``python3 -m model.cases {case.name}`` from the repository "
                  f"root, with the reference model in model/. Do not edit by hand.\n\n"
                  f"{description}\n")
    return header, records, packet_list


def check_case(folder):
    """Replays a written case through the model and compares it with its files."""
    def read_hex(name):
        with open(os.path.join(folder, name)) as source:
            return [int(line, 16) for line in source if line.strip()]

    header = read_hex("case.hex")
    adc_d = np.array(read_hex("adc_d.hex"), dtype=np.uint8)
    adc_t = np.array(read_hex("adc_t.hex"), dtype=np.uint8)
    packet_list = pk.read_writes_hex(os.path.join(folder, "writes.hex"))
    expected = pk.read_expect_hex(os.path.join(folder, "expect.hex"))
    records = chip.simulate(adc_d, adc_t, packet_list)
    got = [(partition, beats) for _, partition, _, beats in records]
    problems = []
    if header[0] != len(adc_d) or len(adc_t) != len(adc_d):
        problems.append("sample count")
    if header[1] != len(expected):
        problems.append("record count")
    if got != expected:
        problems.append("records")
    return problems


def summary(name, header, records, packet_list):
    prns = sorted({unpack_record(r[3]).prn for r in records})
    firsts = sum(unpack_record(r[3]).first for r in records)
    compared = sum(r[0] >= header[3] for r in records)
    return (f"{name}: {header[0]} samples ({header[0] / SAMPLES:.0f} blocks, "
            f"{header[0] / chip.SAMPLE_RATE * 1e3:.2f} ms), {len(packet_list)} packets, "
            f"{header[1]} records ({compared} compared from block {header[3]}, "
            f"{firsts} first), PRNs {prns}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the test cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="replay the written cases and compare instead of writing")
    args = parser.parse_args(argv)
    names = args.names or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        parser.error(f"unknown case {unknown[0]}")

    failed = False
    for name in names:
        if args.check:
            problems = check_case(os.path.join(args.out, name))
            print(f"{name}: {'mismatch in ' + ', '.join(problems) if problems else 'matches'}")
            failed |= bool(problems)
        else:
            header, records, packet_list = write_case(CASES[name](), args.out)
            print(summary(name, header, records, packet_list))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
