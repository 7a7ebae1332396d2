import unittest

import numpy as np

from . import ca, engine, packets, seeds

# First ten chips of each C/A code in octal (IS-GPS-200, table 3-Ia)
FIRST_CHIPS = {
    1: "1440", 2: "1620", 3: "1710", 4: "1744", 5: "1133", 6: "1455", 7: "1131", 8: "1454",
    9: "1626", 10: "1504", 11: "1642", 12: "1750", 13: "1764", 14: "1772", 15: "1775",
    16: "1776", 17: "1156", 18: "1467", 19: "1633", 20: "1715", 21: "1746", 22: "1763",
    23: "1063", 24: "1706", 25: "1743", 26: "1761", 27: "1770", 28: "1774", 29: "1127",
    30: "1453", 31: "1625", 32: "1712",
}


def delayed_code_context(prn, delay, amplitude=3, passes=8):
    """A slot whose translated replica starts at chip 0, and translated samples that
    carry the same code `delay` samples later, with no carrier."""
    context = engine.SlotContext()
    state, frac = seeds.code_seed(prn, 0.0)
    registers = [prn, 0, 0, seeds.code_rate(), frac, state, 0, 0, frac, state, 0, 0]
    context.load(registers)
    code = 1 - 2 * ca.code_bits(prn).astype(np.int64)
    n = np.arange(engine.SAMPLES * passes)
    chips = np.where(n >= delay, code[((n - delay) // 25) % ca.CODE_LENGTH], 1)
    return context, amplitude * chips


class CodeGenerator(unittest.TestCase):
    def test_first_chips(self):
        for prn, octal in FIRST_CHIPS.items():
            with self.subTest(prn=prn):
                self.assertEqual(ca.first_chips_octal(prn), octal)

    def test_code_is_balanced_and_periodic(self):
        for prn in (1, 13, 32):
            bits = ca.code_bits(prn)
            self.assertEqual(int(bits.sum()), 512)
            self.assertEqual(ca.state_after(ca.CODE_LENGTH), (ca.ALL_ONES, ca.ALL_ONES))

    def test_seeded_replica_continues_the_code(self):
        prn, index = 9, 1021
        nco = engine.CodeNco(ca.state_word(prn, index), 0, ca.G2_TAPS[prn])
        steps = np.arange(6)
        code = ca.code_bits(prn)
        expected = code[(index + steps) % ca.CODE_LENGTH]
        np.testing.assert_array_equal(nco.current_chip(steps), expected)
        np.testing.assert_array_equal(nco.previous_chip(steps),
                                      code[(index - 1 + steps) % ca.CODE_LENGTH])


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(packets.crc16_ccitt_false(b"123456789"), 0x29B1)

    def test_measurement_packet_round_trip(self):
        beats = [0x8123456789ABCDEF, 1, 2, 3, 4]
        packet = packets.measurement_packet(beats, 5, 6)
        self.assertEqual(len(packet), 60)
        self.assertEqual(packets.parse_measurement_packet(packet), (beats, 5, 6))
        damaged = bytearray(packet)
        damaged[20] ^= 0x10
        with self.assertRaises(ValueError):
            packets.parse_measurement_packet(bytes(damaged))


class CarrierTable(unittest.TestCase):
    def test_symmetry(self):
        cos, sin = list(engine.COS), list(engine.SIN)
        for p in range(8):
            with self.subTest(p=p):
                self.assertEqual(cos[p] ** 2 + sin[p] ** 2, 5)
                self.assertEqual(cos[(p + 4) % 8], -cos[p])
                self.assertEqual(sin[(p + 4) % 8], -sin[p])
                self.assertEqual(cos[7 - p], cos[p])
                self.assertEqual(sin[7 - p], -sin[p])
                self.assertEqual(sin[p], cos[(p - 2) % 8])

    def test_rotation_removes_the_carrier(self):
        phases = np.arange(8, dtype=np.int64) << 29
        angle = (np.arange(8) + 0.5) * np.pi / 4
        i = np.round(6 * np.cos(angle)).astype(np.int64)
        q = np.round(6 * np.sin(angle)).astype(np.int64)
        ri, rq = engine.rotate(i, q, phases)
        self.assertTrue(np.all(ri > 10))
        self.assertTrue(np.all(np.abs(rq) <= 3))


class LagBank(unittest.TestCase):
    def run_passes(self, context, samples, passes):
        zero = np.zeros(engine.SAMPLES, dtype=np.int64)
        for k in range(passes):
            window = slice(engine.SAMPLES * k, engine.SAMPLES * (k + 1))
            context.translated_pass(samples[window], zero, 0)

    def test_peak_at_the_delay(self):
        for delay in (0, 9, 23, 31):
            with self.subTest(delay=delay):
                context, samples = delayed_code_context(7, delay)
                self.run_passes(context, samples, 8)
                lag_i = context.bank[:, 0]
                self.assertEqual(int(np.argmax(lag_i)), delay)
                # a whole correlation: 8 passes of 64 samples of 2 x 3
                self.assertEqual(int(lag_i[delay]), 8 * 64 * 6)
                np.testing.assert_array_equal(context.bank[:, 1], -lag_i // 2)

    def test_window_move_shifts_the_peak(self):
        context, samples = delayed_code_context(7, 12)
        self.run_passes(context, samples, 2)
        zero = np.zeros(engine.SAMPLES, dtype=np.int64)
        context.lag_first = True
        context.translated_pass(samples[128:192], zero, 1)
        self.assertEqual(int(np.argmax(context.bank[:, 0])), 13)
        self.assertEqual(context.window, -1)

    def test_drain_saturates(self):
        context, samples = delayed_code_context(3, 5, amplitude=7, passes=96)
        self.run_passes(context, samples, 96)
        self.assertEqual(int(context.bank[5, 0]), 32767)
        self.assertEqual(int(context.bank[5, 1]), -32768)


class Records(unittest.TestCase):
    def test_pack_and_unpack(self):
        from .track import Record
        record = Record(first=True, slot=5, prn=31, block=0xABCDEF, window=-1234, fine=-64,
                        peak=17, direct_code=0x12345678, translated_code=0x9ABCDEF0,
                        direct_rate=0xFFFFF000, translated_rate=7, peak_power=0xDEADBEEF,
                        translated_noise=0xFFFF, direct_noise=12, slips=-3,
                        prompt_power=0x80000000)
        beats = packets.pack_record(record)
        self.assertEqual(beats[0] >> 63, 1)
        self.assertEqual(packets.unpack_record(beats), record)


if __name__ == "__main__":
    unittest.main()
