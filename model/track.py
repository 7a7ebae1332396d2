from dataclasses import dataclass

import numpy as np

from .engine import MASK, wrap

MAX32 = (1 << 32) - 1
WINDOW_CENTRE = 16

# With a direct and a lag interval ending in the same pass, the record takes the
# direct powers of that same pass, because the direct end reaches the tracking
# unit at the end of the pass and the lag end only after the last drain.
DIRECT_BEFORE_LAG = True


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return min(value, (1 << bits) - 1)


def gain(operand, coefficient):
    """18-bit signed operand times a 16-bit unsigned gain, arithmetic shift by 4."""
    assert -(1 << 17) <= operand < (1 << 17) and 0 <= coefficient < (1 << 16)
    return (operand * coefficient) >> 4


@dataclass
class LoopRegisters:
    gain_carrier: int = 0
    gain_code: int = 0
    loop: int = 0

    @property
    def kp(self):
        return self.gain_carrier & 0xFFFF

    @property
    def ki(self):
        return (self.gain_carrier >> 16) & 0xFFFF

    @property
    def kc(self):
        return self.gain_code & 0xFFFF

    @property
    def kf(self):
        return (self.gain_code >> 16) & 0xFFFF

    @property
    def interval(self):
        return (self.loop & 0xF) + 1

    @property
    def noncoherent(self):
        return ((self.loop >> 4) & 0x3F) + 1

    @property
    def dshift(self):
        return (self.loop >> 10) & 0xF

    @property
    def loops_on(self):
        return bool((self.loop >> 16) & 1)


@dataclass
class LagUpdate:
    block: int
    tca_delta: int
    move: int


@dataclass
class Record:
    first: bool
    slot: int
    prn: int
    block: int
    window: int
    fine: int
    peak: int
    direct_code: int
    translated_code: int
    direct_rate: int
    translated_rate: int
    peak_power: int
    translated_noise: int
    direct_noise: int
    slips: int
    prompt_power: int


class SlotTracker:
    def restart(self, seeds):
        self.dca_base = seeds[1] & MASK
        self.dco_base = seeds[3] & MASK
        self.tca_offset = seeds[6] & MASK
        self.freq = 0
        self.trim = 0
        self.previous_i = 0
        self.previous_q = 0
        self.count = 0
        self.powers = np.zeros(32, dtype=np.int64)
        self.prompt_power = 0
        self.direct_noise = 0
        self.first = True
        self.update = None

    # DIRECT LOOPS
    def direct_end(self, registers, sums):
        shift = registers.dshift
        early_i, early_q, prompt_i, prompt_q, late_i, late_q = (
            sat(x >> shift, 16) for x in (sums.early_i, sums.early_q, sums.prompt_i,
                                          sums.prompt_q, sums.late_i, sums.late_q))
        early_power = sat_unsigned(early_i ** 2 + early_q ** 2, 32)
        late_power = sat_unsigned(late_i ** 2 + late_q ** 2, 32)
        code_error = sat((early_power - late_power) >> 14, 18)
        carrier_error = prompt_q if prompt_i >= 0 else -prompt_q

        self.prompt_power = sat_unsigned(prompt_i ** 2 + prompt_q ** 2, 32)
        noise_i = sat(sums.noise_i >> shift, 16)
        noise_q = sat(sums.noise_q >> shift, 16)
        self.direct_noise = sat_unsigned((noise_i ** 2 + noise_q ** 2) >> 6, 16)

        if not registers.loops_on:
            return None
        self.freq = wrap(self.freq + gain(carrier_error, registers.ki), 32)
        dca_rate = (self.dca_base + self.freq + gain(carrier_error, registers.kp)) & MASK
        dco_rate = (self.dco_base + gain(code_error, registers.kc)) & MASK
        return dca_rate, dco_rate

    # LAG POWERS, DELAY AND FREQUENCY LOOPS
    def lag_end(self, registers, slot, prn, block, end):
        lag_i = end.bank[:, 0]
        lag_q = end.bank[:, 1]
        power = (lag_i * lag_i + lag_q * lag_q) >> 6
        self.powers = power if self.count == 0 else self.powers + power
        self.count += 1
        assert int(self.powers.max()) <= MAX32

        powers = [int(x) for x in self.powers]
        peak = int(np.argmax(self.powers))
        fine = 0
        if 0 < peak < 31:
            before, centre, after = powers[peak - 1], powers[peak], powers[peak + 1]
            denominator = 2 * (2 * centre - before - after)
            if denominator != 0:
                numerator = (after - before) * 128
                fine = abs(numerator) // denominator
                fine = -fine if numerator < 0 else fine

        noise_i = sat(end.noise_i, 16)
        noise_q = sat(end.noise_q, 16)
        translated_noise = sat_unsigned((noise_i ** 2 + noise_q ** 2) >> 6, 16)

        current_i = int(lag_i[peak])
        current_q = int(lag_q[peak])
        cross = sat((self.previous_i * current_q - self.previous_q * current_i) >> 14, 18)
        self.previous_i = current_i
        self.previous_q = current_q

        move = 0
        if self.count == registers.noncoherent:
            if registers.loops_on:
                move = 1 if peak < WINDOW_CENTRE else -1 if peak > WINDOW_CENTRE else 0
            self.count = 0

        update = None
        if registers.loops_on:
            self.trim = wrap(self.trim + gain(cross, registers.kf), 32)
            update = LagUpdate(block=(block + 8) & 0xFFFFFF,
                               tca_delta=(self.tca_offset + self.trim) & MASK, move=move)

        record = Record(
            first=self.first, slot=slot, prn=prn, block=block, window=end.window,
            fine=fine, peak=peak, direct_code=end.direct_code,
            translated_code=end.translated_code, direct_rate=end.direct_rate,
            translated_rate=end.translated_rate, peak_power=powers[peak],
            translated_noise=translated_noise, direct_noise=self.direct_noise,
            slips=end.slips, prompt_power=self.prompt_power)
        self.first = False
        return record, update
