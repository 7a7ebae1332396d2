import numpy as np

from . import packets as pk
from .engine import SAMPLES, SlotContext
from .track import DIRECT_BEFORE_LAG, LoopRegisters, SlotTracker

PARTITIONS = 4
ENGINES = 2
SLOTS = 4 * ENGINES
SEED_REGISTERS = 12
COMMIT = 12
START_BLOCK = 11
BLOCK_MASK = 0xFFFFFF

SAMPLE_RATE = 25.575e6
RESET_EDGES = 3

# Nominal time from reset to the end of each configuration packet. The cases are
# built so that their records do not change between the fastest and the slowest
# rate that cases.py checks.
PACKET_TIME = 1.3e-6


def decode_samples(codes):
    """{I[3:0], Q[3:0]} bytes to signed I and Q."""
    codes = np.asarray(codes, dtype=np.int64)
    i = (codes >> 4) & 0xF
    q = codes & 0xF
    return np.where(i > 7, i - 16, i), np.where(q > 7, q - 16, q)


def block_start_time(block):
    return (SAMPLES * (block + 1) + RESET_EDGES) / SAMPLE_RATE


def arrival_blocks(packet_count, packet_time=PACKET_TIME):
    """First block whose passes see each packet's writes."""
    blocks = []
    block = 0
    for k in range(packet_count):
        arrival = (k + 1) * packet_time
        while block_start_time(block) <= arrival:
            block += 1
        blocks.append(block)
    return blocks


class Partition:
    def __init__(self, index):
        self.index = index
        self.registers = LoopRegisters()
        self.seeds = [[0] * SEED_REGISTERS for _ in range(SLOTS)]
        self.pending = [False] * SLOTS
        self.contexts = [SlotContext() for _ in range(SLOTS)]
        self.trackers = [SlotTracker() for _ in range(SLOTS)]

    def write(self, address, data):
        if address < 0x80:
            slot, index = (address >> 4) & 7, address & 0xF
            if index < SEED_REGISTERS:
                self.seeds[slot][index] = data
            elif index == COMMIT:
                self.pending[slot] = True
        elif address == 0x100:
            self.registers.gain_carrier = data
        elif address == 0x101:
            self.registers.gain_code = data
        elif address == 0x102:
            self.registers.loop = data

    def run_block(self, block, direct, translated, slot_enable, records):
        for slot in range(SLOTS):
            engine = slot // 4
            engine_slots = (slot_enable >> (8 * self.index + 4 * engine)) & 0xF
            if engine_slots:
                self.run_slot(slot, block, direct, translated, records)

    def run_slot(self, slot, block, direct, translated, records):
        context = self.contexts[slot]
        tracker = self.trackers[slot]
        seeds = self.seeds[slot]

        # Seed load at the start block
        if self.pending[slot] and ((block - seeds[START_BLOCK]) & BLOCK_MASK) < (1 << 23):
            self.pending[slot] = False
            context.load(seeds)
            tracker.restart(seeds)
        if context.prn == 0:
            return

        # Lag update due in this block
        adjust = 0
        update = tracker.update
        if update is not None and update.block == block:
            context.tca_delta = update.tca_delta
            adjust = update.move
            tracker.update = None

        direct_end, lag_end = context.run_pass(*direct, *translated, adjust,
                                               self.registers.interval)

        events = [("direct", direct_end), ("lag", lag_end)]
        if not DIRECT_BEFORE_LAG:
            events.reverse()
        for kind, event in events:
            if event is None:
                continue
            if kind == "direct":
                rates = tracker.direct_end(self.registers, event)
                if rates is not None:
                    context.dca_rate, context.dco_rate = rates
                    # The record of a lag end in the same pass shows the rates
                    # as the direct update leaves them.
                    if lag_end is not None:
                        lag_end.direct_rate = context.dca_rate
                        lag_end.translated_rate = context.translated_rate()
            else:
                record, tracker.update = tracker.lag_end(self.registers, slot, context.prn,
                                                         block, event)
                records.append((block, self.index, slot, pk.pack_record(record)))


class Chip:
    def __init__(self):
        self.partitions = [Partition(p) for p in range(PARTITIONS)]
        self.slot_enable = 0

    def write(self, address, data):
        target = address >> 12
        if target < PARTITIONS:
            self.partitions[target].write(address & 0xFFF, data)
        elif target == 4 and (address & 0xFFF) == 0:
            self.slot_enable = data

    def run(self, adc_direct, adc_translated, packet_list, packet_time=PACKET_TIME):
        """Records (end block, partition, local slot, beats) of every lag interval that
        ends in the samples given, in order of end block, partition and slot."""
        direct_i, direct_q = decode_samples(adc_direct)
        translated_i, translated_q = decode_samples(adc_translated)
        blocks = len(direct_i) // SAMPLES
        due = arrival_blocks(len(packet_list), packet_time)
        records = []
        next_packet = 0
        for block in range(blocks):
            while next_packet < len(packet_list) and due[next_packet] <= block:
                for address, data in packet_list[next_packet]:
                    self.write(address, data)
                next_packet += 1
            window = slice(SAMPLES * block, SAMPLES * (block + 1))
            direct = (direct_i[window], direct_q[window])
            translated = (translated_i[window], translated_q[window])
            for partition in self.partitions:
                partition.run_block(block, direct, translated, self.slot_enable, records)
        records.sort(key=lambda r: (r[0], r[1], r[2]))
        return records


def simulate(adc_direct, adc_translated, packet_list, packet_time=PACKET_TIME):
    return Chip().run(adc_direct, adc_translated, packet_list, packet_time)
