from dataclasses import dataclass

import numpy as np

from . import ca

MASK = 0xFFFFFFFF
SAMPLES = 64
LAGS = 32
COS = np.array((2, 1, -1, -2, -2, -1, 1, 2), dtype=np.int64)
SIN = np.array((1, 2, 2, 1, -1, -2, -2, -1), dtype=np.int64)
LAG_INDEX = np.arange(LAGS)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate(i, q, phases):
    index = phases >> 29
    c = COS[index]
    s = SIN[index]
    return i * c + q * s, q * c - i * s


def chip_values(bits):
    return 1 - 2 * bits.astype(np.int64)


class CarrierNco:
    def __init__(self, phase):
        self.phase = phase & MASK

    def phases(self, rate, count):
        out = (self.phase + np.arange(count, dtype=np.int64) * rate) & MASK
        self.phase = (self.phase + count * rate) & MASK
        return out

    def step(self, rate):
        self.phase = (self.phase + rate) & MASK


class CodeNco:
    """Chip index, fraction and C/A generator of one replica.

    `steps` counts chip carries since the seed load. At step count s the current
    chip is the seeded current chip (s = 0) or generator output s - 1, and the
    held generator state is the seeded one advanced s times."""

    def __init__(self, state, frac, taps):
        self.index = state & 0x3FF
        g1 = (state >> 10) & 0x3FF
        g2 = (state >> 20) & 0x3FF
        self.current_seed = (state >> 30) & 1
        self.previous_seed = (state >> 31) & 1
        self.frac = frac & MASK
        self.outputs, self.noise_outputs = ca.generator_cycles(g1, g2, taps)
        self.steps = 0

    def advance(self, rate, count):
        start = self.frac + np.arange(count, dtype=np.int64) * rate
        steps = self.steps + (start >> 32)
        fracs = start & MASK
        total = self.frac + count * rate
        carries = total >> 32
        self.frac = total & MASK
        self.steps += carries
        epochs = (self.index + carries) // ca.CODE_LENGTH
        self.index = (self.index + carries) % ca.CODE_LENGTH
        return steps, fracs, epochs

    def next_chip(self, steps):
        return self.outputs[steps % ca.CODE_LENGTH]

    def current_chip(self, steps):
        return np.where(steps == 0, self.current_seed,
                        self.outputs[(steps - 1) % ca.CODE_LENGTH])

    def previous_chip(self, steps):
        older = np.where(steps == 1, self.current_seed,
                         self.outputs[(steps - 2) % ca.CODE_LENGTH])
        return np.where(steps == 0, self.previous_seed, older)

    def noise_chip(self, steps):
        return self.noise_outputs[steps % ca.CODE_LENGTH]

    def record_phase(self):
        return (self.index << 22) | (self.frac >> 10)


@dataclass
class DirectSums:
    early_i: int
    early_q: int
    prompt_i: int
    prompt_q: int
    late_i: int
    late_q: int
    noise_i: int
    noise_q: int


@dataclass
class LagEnd:
    bank: np.ndarray          # (32, 2): I and Q of each lag, 16-bit saturated
    window: int
    slips: int
    direct_code: int
    translated_code: int
    direct_rate: int
    translated_rate: int
    noise_i: int
    noise_q: int


class SlotContext:
    def __init__(self):
        self.prn = 0

    # SEED LOAD
    def load(self, seeds):
        self.prn = seeds[0] & 0x3F
        if self.prn == 0:
            return
        if self.prn > 32:
            raise ValueError(f"PRN {self.prn} has no tap pair")
        taps = ca.G2_TAPS[self.prn]
        self.dca_rate = seeds[1] & MASK
        self.dca = CarrierNco(seeds[2])
        self.dco_rate = seeds[3] & MASK
        self.dco = CodeNco(seeds[5], seeds[4], taps)
        self.tca_delta = seeds[6] & MASK
        self.tca = CarrierNco(seeds[7])
        self.tco = CodeNco(seeds[9], seeds[8], taps)
        self.window = wrap(seeds[10], 16)
        self.slips = 0
        self.history = np.zeros(LAGS, dtype=np.int8)     # oldest first, h[0] last
        self.clear_direct()
        self.direct_epochs = 0
        self.lag_epochs = 0
        self.lag_first = True
        self.bank = np.zeros((LAGS, 2), dtype=np.int64)
        self.translated_noise = [0, 0]

    def clear_direct(self):
        self.direct = [0] * 8

    def translated_rate(self):
        return (self.dca_rate + self.tca_delta) & MASK

    # ONE PASS
    def run_pass(self, direct_i, direct_q, translated_i, translated_q, adjust, interval):
        """Works one block's pass; returns the DirectSums and LagEnd of intervals
        that end with it (or None)."""
        self.direct_pass(direct_i, direct_q)
        self.translated_pass(translated_i, translated_q, adjust)

        direct_end = None
        if self.direct_epochs >= interval:
            direct_end = DirectSums(*(wrap(x, 24) for x in self.direct))
            self.clear_direct()
            self.direct_epochs = 0

        lag_end = None
        if self.lag_epochs >= interval:
            lag_end = LagEnd(
                bank=self.bank.copy(),
                window=self.window,
                slips=self.slips,
                direct_code=self.dco.record_phase(),
                translated_code=self.tco.record_phase(),
                direct_rate=self.dca_rate,
                translated_rate=self.translated_rate(),
                noise_i=wrap(self.translated_noise[0], 24),
                noise_q=wrap(self.translated_noise[1], 24),
            )
            self.lag_first = True
            self.translated_noise = [0, 0]
            self.lag_epochs = 0
        return direct_end, lag_end

    def direct_pass(self, sample_i, sample_q):
        phases = self.dca.phases(self.dca_rate, SAMPLES)
        ri, rq = rotate(sample_i, sample_q, phases)
        steps, fracs, epochs = self.dco.advance(self.dco_rate, SAMPLES)
        self.direct_epochs += epochs

        upper_half = ((fracs >> 31) & 1).astype(bool)
        current = self.dco.current_chip(steps)
        early = np.where(upper_half, self.dco.next_chip(steps), current)
        late = np.where(upper_half, current, self.dco.previous_chip(steps))
        noise = self.dco.noise_chip(steps)

        for k, chips in enumerate((early, current, late, noise)):
            values = chip_values(chips)
            self.direct[2 * k] += int(values @ ri)
            self.direct[2 * k + 1] += int(values @ rq)

    def translated_pass(self, sample_i, sample_q, adjust):
        rate = self.translated_rate()
        shifted = []

        # Replica adjustment at the first sample
        if adjust == 1:
            first = self.tco.current_chip(np.array([self.tco.steps]))
            shifted.append(first)
            self.tca.step(rate)
            _, _, epochs = self.tco.advance(self.dco_rate, 1)
            self.lag_epochs += epochs

        if adjust == -1:
            held_phase = self.tca.phase
            phases = np.concatenate(([held_phase], self.tca.phases(rate, SAMPLES - 1)))
            steps, _, epochs = self.tco.advance(self.dco_rate, SAMPLES - 1)
            steps = np.concatenate((steps[:1], steps))
            shifted.append(self.history[-1:])
            shifted.append(self.tco.current_chip(steps[1:]))
        else:
            phases = self.tca.phases(rate, SAMPLES)
            steps, _, epochs = self.tco.advance(self.dco_rate, SAMPLES)
            shifted.append(self.tco.current_chip(steps))
        self.lag_epochs += epochs

        self.window = wrap(self.window - adjust, 16)

        ri, rq = rotate(sample_i, sample_q, phases)

        # Lag bank: h[0] of sample n sits at newest[n] in the extended history
        extended = np.concatenate([self.history] + [np.asarray(x, dtype=np.int8) for x in shifted])
        newest = len(extended) - SAMPLES + np.arange(SAMPLES)
        replica = chip_values(extended[newest[:, None] - LAG_INDEX[None, :]])
        pass_i = ri @ replica
        pass_q = rq @ replica
        self.history = extended[-LAGS:].copy()

        noise = chip_values(self.tco.noise_chip(steps))
        self.translated_noise[0] += int(noise @ ri)
        self.translated_noise[1] += int(noise @ rq)

        # Drain into the coherent bank
        pass_sums = np.stack((pass_i, pass_q), axis=1)
        if self.lag_first:
            self.bank = pass_sums
            self.lag_first = False
        else:
            self.bank = np.clip(self.bank + pass_sums, -32768, 32767)
