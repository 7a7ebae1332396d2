import numpy as np

CODE_LENGTH = 1023
ALL_ONES = 0x3FF

# G2 phase-selector taps of PRN 1 to 32 (IS-GPS-200, table 3-Ia)
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9),
    5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7),
    21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10),
    29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}

# The noise correlators use a tap pair that no PRN of 1 to 32 uses.
NOISE_TAPS = (1, 10)


def bit(register, stage):
    return (register >> (stage - 1)) & 1


def step_g1(g1):
    feedback = bit(g1, 3) ^ bit(g1, 10)
    return ((g1 << 1) & ALL_ONES) | feedback


def step_g2(g2):
    feedback = 0
    for stage in (2, 3, 6, 8, 9, 10):
        feedback ^= bit(g2, stage)
    return ((g2 << 1) & ALL_ONES) | feedback


def output(g1, g2, taps):
    return bit(g1, 10) ^ bit(g2, taps[0]) ^ bit(g2, taps[1])


def state_after(steps):
    """G1 and G2 after a number of steps from all ones (the state of chip `steps`)."""
    g1 = g2 = ALL_ONES
    for _ in range(steps % CODE_LENGTH):
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return g1, g2


def generator_cycles(g1, g2, taps):
    """Outputs of the held state and of each of its next 1022 successors, for the
    PRN taps and for the noise taps. Both sequences repeat every 1023 steps."""
    chips = np.zeros(CODE_LENGTH, dtype=np.int8)
    noise = np.zeros(CODE_LENGTH, dtype=np.int8)
    for j in range(CODE_LENGTH):
        chips[j] = output(g1, g2, taps)
        noise[j] = output(g1, g2, NOISE_TAPS)
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return chips, noise


def code_bits(prn):
    """The 1023 chips of a PRN as bits (0 is +1, 1 is -1), chip 0 first."""
    chips, _ = generator_cycles(ALL_ONES, ALL_ONES, G2_TAPS[prn])
    return chips


def first_chips_octal(prn, count=10):
    value = 0
    for chip in code_bits(prn)[:count]:
        value = (value << 1) | int(chip)
    return format(value, "o")


def state_word(prn, chip_index, previous_field=True):
    """DCO_STATE or TCO_STATE for a replica whose current chip is chip_index."""
    code = code_bits(prn)
    chip_index %= CODE_LENGTH
    g1, g2 = state_after(chip_index + 1)
    current = int(code[chip_index])
    previous = int(code[(chip_index - 1) % CODE_LENGTH]) if previous_field else 0
    return chip_index | (g1 << 10) | (g2 << 20) | (current << 30) | (previous << 31)
