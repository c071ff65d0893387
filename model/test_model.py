#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import unittest

from thrift_bf_model import (ADDR_CONFIG, ADDR_FRAME_COUNT, ADDR_ID,
                             ADDR_STATUS, BEAMS, ID_DEEP_HISTORY, ID_VALUE,
                             RESET, SET_BEATS, ThriftBfModel, coefficient_word,
                             round_half_away, split_sets, stave_word)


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


class DeepHistory(unittest.TestCase):

    def deep_word(self, delay, fraction, shading):
        return coefficient_word(delay, fraction, shading, 64)

    def test_depth_is_32_or_64(self):
        self.assertEqual(ThriftBfModel().depth, 32)
        with self.assertRaises(ValueError):
            ThriftBfModel(depth=48)

    def test_identity_and_config(self):
        model = ThriftBfModel(depth=64)
        self.assertEqual(ID_DEEP_HISTORY, 0x54424603)
        self.assertEqual(model.read_register(ADDR_ID), 0x54424603)
        self.assertEqual(model.read_register(ADDR_CONFIG), 0x108)
        self.assertEqual(ThriftBfModel(lanes=4).read_register(ADDR_CONFIG), 4)
        self.assertEqual(ThriftBfModel().read_register(ADDR_CONFIG), 8)
        self.assertEqual(ThriftBfModel().read_register(ADDR_ID), ID_VALUE)

    def test_bank_clear(self):
        model = ThriftBfModel(depth=64)
        self.assertEqual(model.bank_clear_cycles, 1024)
        self.assertEqual(model.first_tready_edge(), 1026)
        self.assertEqual(model.first_tready_edge(test_mode=True), 1024)
        self.assertEqual(ThriftBfModel().bank_clear_cycles, 512)
        self.assertEqual(ThriftBfModel().first_tready_edge(), 514)

    # Bit 21 is d[5] at depth 64 and ignored at depth 32
    def test_delay_field_is_bits_21_to_16(self):
        word = 1 << 21 | 5 << 16 | 3 << 12 | 0x123
        deep = ThriftBfModel(depth=64)
        self.assertTrue(deep.write_coefficient(coefficient_address(0, 0), word))
        self.assertEqual((deep.delay[0], deep.fraction[0], deep.shading[0]), (37, 3, 0x123))
        self.assertEqual(self.deep_word(37, 3, 0x123), word)
        shallow = ThriftBfModel()
        self.assertTrue(shallow.write_coefficient(coefficient_address(0, 0), word))
        self.assertEqual((shallow.delay[0], shallow.fraction[0], shallow.shading[0]), (5, 3, 0x123))

    def test_bits_31_to_22_are_ignored(self):
        model = ThriftBfModel(depth=64)
        model.write_coefficient(coefficient_address(1, 4), 0xFFC00000 | self.deep_word(33, 2, -3))
        self.assertEqual((model.delay[36], model.fraction[36], model.shading[36]), (33, 2, -3))
        model.write_coefficient(coefficient_address(1, 4), 0xFFC00000 | self.deep_word(1, 2, 3))
        self.assertEqual((model.delay[36], model.fraction[36], model.shading[36]), (1, 2, 3))

    def test_delay_63_with_fraction_is_refused(self):
        model = ThriftBfModel(depth=64)
        address = coefficient_address(1, 31)
        self.assertTrue(model.write_coefficient(address, self.deep_word(40, 2, 100)))
        self.assertFalse(model.write_coefficient(address, self.deep_word(63, 1, -7)))
        self.assertEqual(model.read_register(ADDR_STATUS), 2)
        self.assertEqual((model.delay[63], model.fraction[63], model.shading[63]), (40, 2, 100))

    def test_delay_63_without_fraction_is_accepted(self):
        model = ThriftBfModel(depth=64)
        self.assertTrue(model.write_coefficient(coefficient_address(0, 5), self.deep_word(63, 0, -2048)))
        self.assertFalse(model.coef_range)
        self.assertEqual((model.delay[5], model.fraction[5], model.shading[5]), (63, 0, -2048))

    # d = 31 reaches x[32], which only the deep history holds
    def test_delay_31_with_fraction_is_accepted(self):
        model = ThriftBfModel(depth=64)
        model.write_coefficient(coefficient_address(0, 0), self.deep_word(31, 4, 1024))
        self.assertFalse(model.coef_range)
        model.frame(single_stave_set(0, 100))
        model.frame(single_stave_set(0, 200))
        for _ in range(31):
            beams = model.frame(single_stave_set(0, 0))
        self.assertEqual(beams[8].total, (12 * 200 + 4 * 100) * 1024)

    # Nonzero samples in every set, so only the cleared history reads zero
    def test_history_is_zero_after_reset(self):
        model = ThriftBfModel(depth=64)
        model.write_coefficient(coefficient_address(0, 0), self.deep_word(63, 0, 2047))
        model.write_coefficient(coefficient_address(0, 1), self.deep_word(62, 8, 2047))
        for frame in range(63):
            beams = model.frame(single_stave_set(0, 1000 + frame, 3000 + frame))
            self.assertEqual(beams[8].total, 0 if frame < 62 else 8 * 3000 * 2047)
        beams = model.frame(single_stave_set(0, 7, 9))
        self.assertEqual(beams[8].total, (16 * 1000 + 8 * 3001 + 8 * 3000) * 2047)

        model.reset()
        model.write_coefficient(coefficient_address(0, 0), self.deep_word(63, 0, 2047))
        for _ in range(63):
            self.assertEqual(model.frame(single_stave_set(0, 5))[8].total, 0)

    def test_first_set_is_written_to_slot_0(self):
        model = ThriftBfModel(depth=64)
        self.assertEqual(model.newest, 63)
        model.push_set([stave_word(stave + 1, -stave - 1) for stave in range(SET_BEATS)])
        self.assertEqual(model.newest, 0)

        # Stave 21 is channel 4 + row of bank 5
        self.assertEqual(model.bank_address(21, 0, 0), (5, 64 * 4))
        self.assertEqual(model.bank_address(21, 1, 17), (5, 64 * 5 + 17))
        self.assertEqual(model.banks[5][64 * 4], 22)
        self.assertEqual(model.banks[5][64 * 5], -22)
        self.assertEqual(sum(1 for bank in model.banks for word in bank if word), 128)

    def test_slot_wraps_from_63_to_0(self):
        model = ThriftBfModel(depth=64)
        for frame in range(64):
            model.push_set(single_stave_set(3, frame + 1))
        self.assertEqual(model.newest, 63)
        self.assertEqual(model.read_slot(63), 0)
        self.assertEqual(model.sample(3, 0, 63), 1)

        model.push_set(single_stave_set(3, 65))
        self.assertEqual(model.newest, 0)
        self.assertEqual(model.read_slot(1), 63)
        self.assertEqual(model.read_slot(63), 1)
        self.assertEqual(model.banks[3][0], 65)
        self.assertEqual([model.sample(3, 0, age) for age in (0, 1, 62, 63)], [65, 64, 3, 2])

    # Sets 0 to 65 back to back, the last two reads cross the wrap
    def test_delay_63_reads_the_oldest_sample(self):
        model = ThriftBfModel(depth=64)
        model.write_coefficient(coefficient_address(0, 0), self.deep_word(63, 0, 2047))
        model.write_coefficient(coefficient_address(1, 0), self.deep_word(62, 15, -2048))
        totals = []
        for frame in range(66):
            beams = model.frame(single_stave_set(0, 10 * frame + 5))
            totals.append((beams[8].total, beams[64 + 8].total))
        self.assertEqual(totals[62], (0, 1 * 5 * -2048))
        self.assertEqual(totals[63], (16 * 5 * 2047, (1 * 15 + 15 * 5) * -2048))
        self.assertEqual(totals[64], (16 * 15 * 2047, (1 * 25 + 15 * 15) * -2048))
        self.assertEqual(totals[65], (16 * 25 * 2047, (1 * 35 + 15 * 25) * -2048))


if __name__ == "__main__":
    unittest.main()
