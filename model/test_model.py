#!/usr/bin/env python3
# Reference model corner checks

import random
import unittest

import galena_model as model
from gen_cases import encode_configuration, packet, residual_words


# Record order of the off-diagonal entries
OFF_DIAGONAL = {(0, 1): 4, (0, 2): 6, (0, 3): 8, (1, 2): 10, (1, 3): 12, (2, 3): 14}


def expected_matrix(mantissas):
    matrix = [[complex(mantissas[i]) if i == k else 0j for k in range(4)] for i in range(4)]
    for (i, k), value in OFF_DIAGONAL.items():
        matrix[i][k] = complex(mantissas[value], mantissas[value + 1])
        matrix[k][i] = matrix[i][k].conjugate()
    return matrix


class Arithmetic(unittest.TestCase):

    def test_rne_ties_to_even(self):
        half = 1 << 13
        self.assertEqual(model.rne(half, 14), 0)
        self.assertEqual(model.rne(3 * half, 14), 2)
        self.assertEqual(model.rne(5 * half, 14), 2)
        self.assertEqual(model.rne(-half, 14), 0)
        self.assertEqual(model.rne(-3 * half, 14), -2)
        self.assertEqual(model.rne(-5 * half, 14), -2)

    def test_rne_off_ties(self):
        half = 1 << 13
        self.assertEqual(model.rne(half + 1, 14), 1)
        self.assertEqual(model.rne(half - 1, 14), 0)
        self.assertEqual(model.rne(-half - 1, 14), -1)
        self.assertEqual(model.rne(-half + 1, 14), 0)

    def test_phase_of_most_negative(self):
        value = (-32768, -32768)
        self.assertEqual(model.rotate(value, 1), (32768, -32768))
        self.assertEqual(model.rotate(value, 2), (32768, 32768))
        self.assertEqual(model.rotate(value, 3), (-32768, 32768))

    def test_full_scale_vector(self):
        channel = [[(-32768, -32768)] * 4 for _ in range(4)]
        for phase, expected in ((0, (-2040, -2040)), (1, (2040, -2040)), (2, (2040, 2040))):
            hypothesis = model.Hypothesis((phase,) * 4, 255)
            self.assertEqual(model.effective_vector(channel, hypothesis), [expected] * 4)

    def test_sat40_both_ways(self):
        top = (1 << 39) - 1
        self.assertEqual(model.sat40(top), top)
        self.assertEqual(model.sat40(top + 1), top)
        self.assertEqual(model.sat40(-(1 << 39)), -(1 << 39))
        self.assertEqual(model.sat40(-(1 << 39) - 1), -(1 << 39))

    def test_preload_saturates(self):
        channel = [[(-32768, -32768)] * 4 for _ in range(4)]
        hypothesis = model.Hypothesis((0,) * 4, 255)
        preload = [(1 << 39) - 1000] + [0] * 15
        result = model.accumulate(preload, [channel], [hypothesis])
        self.assertEqual(result.values[0], (1 << 39) - 1)

    def test_saturation_every_step(self):
        aligned = [[(-32768, -32768)] * 4 for _ in range(4)]
        opposed = [row[:] for row in aligned]
        opposed[1] = [(32767, 32767)] * 4
        hypothesis = model.Hypothesis((0,) * 4, 255)
        preload = [0] * 4 + [(1 << 39) - 1000] + [0] * 11
        result = model.accumulate(preload, [aligned, opposed], [hypothesis])
        self.assertEqual(result.values[4], (1 << 39) - 1 - 2 * 2040 * 2040)

    def test_exponent_zero(self):
        values = [32767, -32768] + [0] * 14
        self.assertEqual(model.normalize(values), (0, values))

    def test_exponent_one(self):
        self.assertEqual(model.shared_exponent([32768] + [0] * 15), 1)
        self.assertEqual(model.shared_exponent([-32769] + [0] * 15), 1)

    def test_exponent_24(self):
        values = [(1 << 39) - 1, -(1 << 39), (1 << 24) - 1, -1] + [0] * 12
        exponent, mantissas = model.normalize(values)
        self.assertEqual(exponent, 24)
        self.assertEqual(mantissas[:4], [32767, -32768, 0, -1])

    def test_quadratic_form_random(self):
        rng = random.Random(7)
        for _ in range(200):
            mantissas = [rng.randint(-32768, 32767) for _ in range(16)]
            s = [(rng.randint(-32640, 32640), rng.randint(-32640, 32640)) for _ in range(4)]
            complex_matrix = expected_matrix(mantissas)
            vector = [complex(*value) for value in s]
            direct = sum(vector[i].conjugate() * complex_matrix[i][k] * vector[k]
                         for i in range(4) for k in range(4))
            self.assertEqual(direct.imag, 0)
            form = model.quadratic_form(s, model.hermitian(mantissas))
            self.assertEqual(form, int(direct.real))
            self.assertLess(abs(int(direct.real)), 1 << 52)


class Saturation(unittest.TestCase):

    TOP = (1 << 39) - 1
    BOTTOM = -(1 << 39)
    FULL_SCALE = 2 * 2040 * 2040

    def setUp(self):
        self.aligned = [[(-32768, -32768)] * 4 for _ in range(4)]
        self.hypothesis = model.Hypothesis((0,) * 4, 255)

    def test_value_lanes(self):
        lanes = {0: (0, 4, 5, 12, 13), 1: (1, 6, 7, 14, 15), 2: (2, 8, 9), 3: (3, 10, 11)}
        for lane, values in lanes.items():
            for value in values:
                self.assertEqual(model.value_lane(value), lane)

    def test_clamp_at_preload_step(self):
        preload = [self.TOP - 1000] + [0] * 15
        result = model.accumulate(preload, [self.aligned], [self.hypothesis])
        self.assertEqual(result.clamps, [(0, 0)])
        self.assertTrue(result.saturated)

    def test_rail_reached_exactly(self):
        preload = [self.TOP - self.FULL_SCALE] + [0] * 15
        result = model.accumulate(preload, [self.aligned], [self.hypothesis])
        self.assertEqual(result.values[0], self.TOP)
        self.assertFalse(result.saturated)

    def test_clamp_later_imaginary(self):
        # Set antenna 0 real and antenna 1 imaginary, so that R01 is purely imaginary
        channel = [[(0, 0)] * 4 for _ in range(4)]
        channel[0] = [(16384, 0)] * 4
        channel[1] = [(0, 16384)] * 4
        step = 1020 * 1020
        preload = [0] * 16
        preload[5] = self.BOTTOM + step + 1
        result = model.accumulate(preload, [channel, channel], [self.hypothesis])
        self.assertEqual(result.clamps, [(1, 5)])
        self.assertEqual(result.values[5], self.BOTTOM)

    def test_counter_stops_at_255(self):
        status = model.Status()
        for _ in range(300):
            status.count("acc_saturated")
        status.records_sent = 65536 + 3
        self.assertEqual(status.acc_saturated, 255)
        self.assertEqual(status.word() >> 48, 0xFF0003)

    def test_run_counts_subbands(self):
        slot = model.Slot(1, [model.Hypothesis((1,) * 4, 200), self.hypothesis] + [self.hypothesis] * 7)
        empty = model.Slot(0, [self.hypothesis] * 9)
        configuration = encode_configuration([slot] + [empty] * 7)
        word = sum(((-32768) & 0xFFFF) << (16 * part) for part in range(8))

        # Send an older record at the rails, then leave the second subband without a record
        ce_beats = packet([word] * 128, 0) + packet([word] * 64, 1 << 3)
        rails = [self.TOP] * 4 + [self.BOTTOM, self.TOP] * 6
        cim_beats = []
        for tag, values in ((15 << 2, rails), (0, rails), (1 << 2, [0] * 16)):
            cim_beats += packet(residual_words(values), tag)

        result = model.run(configuration, ce_beats, cim_beats)
        self.assertEqual([bool(clamps) for clamps in result.clamps], [True, False])
        self.assertEqual(result.status.acc_saturated, 1)
        self.assertEqual(result.status.residual_discarded, 1)
        self.assertEqual(result.status.subband_skipped, 1)
        self.assertEqual(result.status.word() >> 64, 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
