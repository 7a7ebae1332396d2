from dataclasses import dataclass
import math

import numpy as np

from . import ca
from .chip import SAMPLE_RATE
from .seeds import CHIP_RATE, L1

CODE_PERIODS_PER_BIT = 20

# Front-end filter: a moving average over this many chips, centred so that it adds
# no delay. It makes a fractional delay move the sampled chip edges.
FILTER_CHIPS = 0.3


@dataclass
class Satellite:
    prn: int
    code_phase: float                 # chips at direct sample 0
    doppler: float                    # Hz
    amplitude: float                  # complex magnitude, quantizer steps
    carrier_phase: float = 0.0        # cycles at direct sample 0
    delay: float = 16.0               # samples by which the translated copy lags
    amplitude_translated: float = None
    carrier_phase_translated: float = 0.0
    bit_phase: int = 0                # code periods of the current data bit before sample 0
    bit_flips: tuple = ()             # data bit indices forced to differ from the bit before

    def chips_per_sample(self):
        return CHIP_RATE * (1 + self.doppler / L1) / SAMPLE_RATE

    def code_phase_at(self, sample):
        """Direct code phase in chips at a (fractional) direct sample time."""
        return self.code_phase + sample * self.chips_per_sample()

    def carrier_at(self, sample):
        return self.carrier_phase + self.doppler * sample / SAMPLE_RATE

    def bit_index(self, chips):
        return np.floor((np.floor(chips / ca.CODE_LENGTH) + self.bit_phase) / CODE_PERIODS_PER_BIT)

    def translated_code_phase_at(self, sample):
        return self.code_phase_at(sample - self.delay)

    def translated_carrier_at(self, sample, translator_offset):
        return (self.carrier_at(sample - self.delay) + self.carrier_phase_translated
                + translator_offset * sample / SAMPLE_RATE)


def data_bits(satellite, rng, first, count):
    bits = rng.choice(np.array([-1, 1]), size=count)
    for index in satellite.bit_flips:
        k = index - first
        if 0 < k < count:
            bits[k] = -bits[k - 1]
    return bits


def code_integral(code, chips):
    """Integral of the +1/-1 code from chip 0 to a code phase."""
    sums = np.concatenate(([0.0], np.cumsum(code)))
    whole = np.floor(chips).astype(np.int64)
    periods, index = np.divmod(whole, ca.CODE_LENGTH)
    return periods * sums[-1] + sums[index] + (chips - whole) * code[index]


def baseband(satellite, times, bits, first_bit):
    chips = satellite.code_phase_at(times)
    code = 1 - 2 * ca.code_bits(satellite.prn).astype(np.float64)
    half = FILTER_CHIPS / 2
    filtered = (code_integral(code, chips + half) - code_integral(code, chips - half)) / FILTER_CHIPS
    data = bits[(satellite.bit_index(chips) - first_bit).astype(np.int64)]
    return filtered * data * np.exp(2j * math.pi * satellite.carrier_at(times))


def quantize(x, scale):
    i = np.clip(np.floor(x.real / scale + 0.5), -8, 7).astype(np.int64)
    q = np.clip(np.floor(x.imag / scale + 0.5), -8, 7).astype(np.int64)
    return (((i & 0xF) << 4) | (q & 0xF)).astype(np.uint8)


def generate(satellites, samples, seed, noise=1.0, noise_translated=None,
             translator_offset=0.0, scale=1.0):
    """Direct and translated ADC codes ({I[3:0], Q[3:0]}) for the satellites."""
    rng = np.random.default_rng(seed)
    noise_translated = noise if noise_translated is None else noise_translated
    n = np.arange(samples, dtype=np.float64)
    direct = noise * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    translated = noise_translated * (rng.standard_normal(samples)
                                     + 1j * rng.standard_normal(samples))

    for satellite in satellites:
        earliest = -max(satellite.delay, 0.0)
        first_bit = int(satellite.bit_index(np.array(satellite.code_phase_at(earliest)))) - 1
        last_bit = int(satellite.bit_index(np.array(satellite.code_phase_at(samples)))) + 1
        bits = data_bits(satellite, rng, first_bit, last_bit - first_bit + 1)

        direct += satellite.amplitude * baseband(satellite, n, bits, first_bit)
        amplitude = (satellite.amplitude if satellite.amplitude_translated is None
                     else satellite.amplitude_translated)
        shift = np.exp(2j * math.pi * (satellite.carrier_phase_translated
                                       + translator_offset * n / SAMPLE_RATE))
        translated += amplitude * baseband(satellite, n - satellite.delay, bits, first_bit) * shift

    return quantize(direct, scale), quantize(translated, scale)
