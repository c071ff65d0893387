#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import unittest

from thrift_bf_model import (ADDR_CONFIG, ADDR_FRAME_COUNT, ADDR_ID,
                             ADDR_STATUS, BEAMS, ID_VALUE, RESET, SET_BEATS,
                             ThriftBfModel, coefficient_word, round_half_away,
                             split_sets, stave_word)


def single_stave_set(stave, row0, row1=0):
    beats = [0] * SET_BEATS
    beats[stave] = stave_word(row0, row1)
    return beats


def coefficient_address(fan, tap):
    return 0x40 + 32 * fan + tap


class SingleTap(unittest.TestCase):

    # Beam k = 8 is the only beam with stave 0 at sector position 0
    def test_one_tap_one_beam(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), coefficient_word(0, 0, 1024))
        beams = model.frame(single_stave_set(0, 1000))
        self.assertEqual(beams[8].value, 500)
        self.assertEqual(beams[8].total, 16 * 1000 * 1024)
        for beam in beams:
            if beam.index != 8:
                self.assertEqual(beam.value, 0)

    def test_row_one_and_tilted_fan(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(1, 3), coefficient_word(0, 0, 2047))
        beams = model.frame(single_stave_set(0, 0, 16))

        # Tap 3 is position 1, row 1, so stave 0 falls on it for k = 7
        self.assertEqual(beams[64 + 7].value, 16)
        self.assertEqual(sum(abs(beam.value) for beam in beams), 16)

    def test_history_is_zero_after_reset(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), coefficient_word(1, 0, -2048))
        self.assertEqual(model.frame(single_stave_set(0, 1000))[8].value, 0)
        self.assertEqual(model.frame(single_stave_set(0, 0))[8].value, -1000)


class Interpolation(unittest.TestCase):

    # v = 12 x0 + 4 x1 = 2800, times -1
    def test_quarter_step(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), coefficient_word(0, 4, -2048))
        model.frame(single_stave_set(0, 100))
        beams = model.frame(single_stave_set(0, 200))
        self.assertEqual(beams[8].total, 2800 * -2048)
        self.assertEqual(beams[8].value, -175)

    # v = 1 * 7 + 15 * 3 = 52, times 0.5, over 16 gives 1.625
    def test_fraction_fifteen_and_delay(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), coefficient_word(2, 15, 1024))
        for sample in (3, 7, 0, 0):
            beams = model.frame(single_stave_set(0, sample))
        self.assertEqual(beams[8].total, 52 * 1024)
        self.assertEqual(beams[8].value, 2)

    def test_delay_31_reads_the_oldest_sample(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), coefficient_word(31, 0, 2047))
        beams = model.frame(single_stave_set(0, 5))
        for _ in range(31):
            beams = model.frame(single_stave_set(0, 9))
        self.assertEqual(beams[8].total, 16 * 5 * 2047)
        beams = model.frame(single_stave_set(0, 9))
        self.assertEqual(beams[8].total, 16 * 9 * 2047)


class Rounding(unittest.TestCase):

    def tie(self, sample):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), coefficient_word(0, 0, 1024))
        beam = model.frame(single_stave_set(0, sample))[8]
        self.assertEqual(beam.total % (1 << 15), 1 << 14)
        return beam.value

    def test_positive_ties(self):
        self.assertEqual(self.tie(1), 1)
        self.assertEqual(self.tie(5), 3)

    def test_negative_ties(self):
        self.assertEqual(self.tie(-1), -1)
        self.assertEqual(self.tie(-5), -3)

    def test_near_ties(self):
        self.assertEqual(round_half_away((1 << 14) - 1), 0)
        self.assertEqual(round_half_away(-(1 << 14) + 1), 0)
        self.assertEqual(round_half_away(3 * (1 << 14) + 1), 2)
        self.assertEqual(round_half_away(-3 * (1 << 14) - 1), -2)


class RangeRule(unittest.TestCase):

    def test_delay_31_with_fraction_is_refused(self):
        model = ThriftBfModel()
        address = coefficient_address(1, 31)
        self.assertTrue(model.write_coefficient(address, coefficient_word(3, 2, 100)))
        self.assertFalse(model.write_coefficient(address, coefficient_word(31, 1, -7)))
        self.assertTrue(model.coef_range)
        self.assertEqual((model.delay[63], model.fraction[63], model.shading[63]), (3, 2, 100))

    def test_delay_31_without_fraction_is_accepted(self):
        model = ThriftBfModel()
        self.assertTrue(model.write_coefficient(coefficient_address(0, 5), coefficient_word(31, 0, -2048)))
        self.assertFalse(model.coef_range)
        self.assertEqual((model.delay[5], model.fraction[5], model.shading[5]), (31, 0, -2048))

    def test_upper_bits_are_ignored(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), 0xFFE00000 | coefficient_word(1, 2, 3))
        self.assertEqual((model.delay[0], model.fraction[0], model.shading[0]), (1, 2, 3))


class Bound(unittest.TestCase):

    def test_full_scale_gives_two_to_the_twenty(self):
        model = ThriftBfModel()
        for index in range(64):
            model.write_coefficient(0x40 + index, coefficient_word(0, 0, -2048))
        beams = model.frame([stave_word(-32768, -32768)] * SET_BEATS)
        self.assertEqual(len(beams), BEAMS)
        for beam in beams:
            self.assertEqual(beam.value, 1 << 20)
            self.assertEqual(beam.word, 0x00100000)
        self.assertFalse(model.saturated)

    def test_negative_word_is_sign_extended(self):
        model = ThriftBfModel()
        model.write_coefficient(coefficient_address(0, 0), coefficient_word(0, 0, -2048))
        beam = model.frame(single_stave_set(0, 1))[8]
        self.assertEqual(beam.value, -1)
        self.assertEqual(beam.word, 0xFFFFFFFF)

    # A shading outside Q1.11 is forced in to reach the clamp
    def test_saturation_is_reported(self):
        model = ThriftBfModel()
        model.shading[0] = -(1 << 20)
        beam = model.frame(single_stave_set(0, -32768))[8]
        self.assertEqual(beam.value, (1 << 23) - 1)
        self.assertTrue(model.saturated)


class Framing(unittest.TestCase):

    # Beats of set n carry n in the upper half and the stave in the lower
    def beats(self, number, first=0, count=SET_BEATS, last=SET_BEATS - 1):
        return [((number << 16) | stave, stave == last) for stave in range(first, first + count)]

    def set_words(self, number):
        return [(number << 16) | stave for stave in range(SET_BEATS)]

    def test_good_set(self):
        accepted, discarded = split_sets(self.beats(1) + self.beats(2))
        self.assertEqual(accepted, [self.set_words(1), self.set_words(2)])
        self.assertEqual(discarded, 0)

    # The beat after the early stave_tlast is beat 0 of the next set
    def test_early_tlast(self):
        accepted, discarded = split_sets(self.beats(1, count=11, last=10) + self.beats(2))
        self.assertEqual(accepted, [self.set_words(2)])
        self.assertEqual(discarded, 1)

    # Set 2 is dropped whole, because its stave_tlast ends the drop
    def test_beat_63_without_tlast(self):
        stream = self.beats(1, last=-1) + self.beats(2) + self.beats(3)
        accepted, discarded = split_sets(stream)
        self.assertEqual(accepted, [self.set_words(3)])
        self.assertEqual(discarded, 1)

    # Staves 0 to 19, rst_n, staves 20 to 63, then a complete set
    def test_rest_of_a_set_after_reset(self):
        stream = self.beats(1, count=20) + [RESET] + self.beats(1, first=20, count=44)
        stream += self.beats(2) + self.beats(3)
        accepted, discarded = split_sets(stream)
        self.assertEqual(accepted, [self.set_words(2), self.set_words(3)])
        self.assertEqual(discarded, 1)

    def test_reset_ends_a_drop(self):
        stream = self.beats(1, last=-1) + self.beats(2, count=5, last=-1) + [RESET] + self.beats(3)
        accepted, discarded = split_sets(stream)
        self.assertEqual(accepted, [self.set_words(3)])
        self.assertEqual(discarded, 1)


class Registers(unittest.TestCase):

    def test_values_after_reset(self):
        model = ThriftBfModel(lanes=4)
        self.assertEqual(model.read_register(ADDR_ID), ID_VALUE)
        self.assertEqual(model.read_register(ADDR_CONFIG), 4)
        self.assertEqual(model.read_register(ADDR_STATUS), 0)
        self.assertEqual(model.read_register(ADDR_FRAME_COUNT), 0)

    def test_read_only_registers_ignore_writes(self):
        model = ThriftBfModel()
        for address in (ADDR_ID, ADDR_CONFIG, ADDR_FRAME_COUNT, 0x80, 0xFF):
            model.write_register(address, 0xFFFFFFFF)
        self.assertEqual(model.read_register(ADDR_ID), ID_VALUE)
        self.assertEqual(model.read_register(ADDR_CONFIG), 8)
        self.assertEqual(model.read_register(ADDR_FRAME_COUNT), 0)
        self.assertEqual(model.read_register(0x80), 0)

    # Coefficients are write-only: a read after a write still gives zero
    def test_coefficient_reads_zero(self):
        model = ThriftBfModel()
        address = coefficient_address(1, 7)
        model.write_register(address, coefficient_word(4, 2, 300))
        self.assertEqual(model.read_register(address), 0)
        self.assertEqual((model.delay[39], model.fraction[39], model.shading[39]), (4, 2, 300))

    # The second write stays, unless the range rule refuses it
    def test_two_writes_to_one_word(self):
        model = ThriftBfModel()
        address = coefficient_address(0, 12)
        model.write_register(address, coefficient_word(1, 1, 10))
        model.write_register(address, coefficient_word(2, 2, 20))
        self.assertEqual((model.delay[12], model.fraction[12], model.shading[12]), (2, 2, 20))
        model.write_register(address, coefficient_word(31, 2, 30))
        self.assertEqual((model.delay[12], model.fraction[12], model.shading[12]), (2, 2, 20))
        self.assertEqual(model.read_register(ADDR_STATUS), 2)

    def test_status_clears_both_bits(self):
        model = ThriftBfModel()
        model.flag_framing()
        model.write_register(coefficient_address(0, 0), coefficient_word(31, 1, 0))
        self.assertEqual(model.read_register(ADDR_STATUS), 3)
        model.write_register(ADDR_STATUS, 0xFFFFFFFC)
        self.assertEqual(model.read_register(ADDR_STATUS), 3)
        model.write_register(ADDR_STATUS, 3)
        self.assertEqual(model.read_register(ADDR_STATUS), 0)

    # A bit set in the cycle of its clearing write ends set
    def test_status_set_while_cleared(self):
        model = ThriftBfModel()
        model.flag_framing()
        model.write_register(coefficient_address(0, 0), coefficient_word(31, 1, 0))
        model.write_register(ADDR_STATUS, 3, framing_error=True)
        self.assertEqual(model.read_register(ADDR_STATUS), 1)

    def test_frame_count_wraps(self):
        model = ThriftBfModel()
        model.frame_count = 0xFFFFFFFF
        model.frame([0] * SET_BEATS)
        self.assertEqual(model.read_register(ADDR_FRAME_COUNT), 0)
        model.frame([0] * SET_BEATS)
        self.assertEqual(model.read_register(ADDR_FRAME_COUNT), 1)

    def test_reset_clears_registers(self):
        model = ThriftBfModel()
        model.flag_framing()
        model.write_register(coefficient_address(0, 3), coefficient_word(5, 0, 99))
        model.frame([0] * SET_BEATS)
        model.reset()
        self.assertEqual(model.read_register(ADDR_STATUS), 0)
        self.assertEqual(model.read_register(ADDR_FRAME_COUNT), 0)
        self.assertEqual(model.shading[3], 0)


if __name__ == "__main__":
    unittest.main()
