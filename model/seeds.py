import math

from . import ca
from .chip import SAMPLE_RATE

CHIP_RATE = 1.023e6
L1 = 1575.42e6
TWO32 = 1 << 32
MASK = TWO32 - 1

def rate_word(cycles_per_sample):
    return round(cycles_per_sample * TWO32) & MASK


def doppler_rate(hertz):
    return rate_word(hertz / SAMPLE_RATE)


def code_rate(doppler_hertz=0.0):
    return rate_word(CHIP_RATE * (1 + doppler_hertz / L1) / SAMPLE_RATE)


def phase_word(cycles):
    return math.floor(cycles % 1.0 * TWO32) & MASK


def code_seed(prn, chips, previous_field=True):
    """State word and fraction for a replica at code phase `chips`."""
    whole = math.floor(chips)
    frac = math.floor((chips - whole) * TWO32) & MASK
    return ca.state_word(prn, whole % ca.CODE_LENGTH, previous_field), frac


def seed_set(prn, code_phase, doppler, carrier_phase, window, translated_code_phase,
             translator_offset, translated_carrier_phase, start_block, code_doppler=None):
    """The twelve seed registers (PRN to START_BLOCK) of a slot. Phases are those
    at the first sample of the start block, in chips and cycles; rates in hertz."""
    dco_state, dco_frac = code_seed(prn, code_phase)
    tco_state, tco_frac = code_seed(prn, translated_code_phase, previous_field=False)
    return [
        prn,
        doppler_rate(doppler),
        phase_word(carrier_phase),
        code_rate(doppler if code_doppler is None else code_doppler),
        dco_frac,
        dco_state,
        doppler_rate(translator_offset),
        phase_word(translated_carrier_phase),
        tco_frac,
        tco_state,
        window & 0xFFFF,
        start_block & 0xFFFFFF,
    ]


def slot_address(partition, slot, index):
    return (partition << 12) | (slot << 4) | index


def slot_writes(partition, slot, seeds):
    writes = [(slot_address(partition, slot, index), value) for index, value in enumerate(seeds)]
    return writes + [(slot_address(partition, slot, 12), 0)]


def loop_writes(partition, kp, ki, kc, kf, interval, noncoherent, dshift, loops_on):
    loop = (interval - 1) | ((noncoherent - 1) << 4) | (dshift << 10) | (int(loops_on) << 16)
    base = partition << 12
    return [(base | 0x100, (ki << 16) | kp), (base | 0x101, (kf << 16) | kc), (base | 0x102, loop)]


def slot_enable_write(mask):
    return [(0x4000, mask & MASK)]
