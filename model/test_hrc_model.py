import math
import random
import unittest

import hrc_lanes
import hrc_model as model


def host_stream(channels, samples, seed, amplitude=0.6, side=0.01):
    """Interleaved FM-like composite, one frame of every channel at a time."""
    generator = random.Random(seed)
    rates = [generator.uniform(0.002, 0.02) for _ in range(channels)]
    depths = [generator.uniform(1.0, 4.0) for _ in range(channels)]
    stream = []
    for n in range(samples):
        for channel in range(channels):
            phase = depths[channel] * math.sin(2 * math.pi * rates[channel] * n)
            i = amplitude * math.cos(phase) + generator.gauss(0, side)
            q = amplitude * math.sin(phase) + generator.gauss(0, side)
            stream.append((channel, round(i * 32767), round(q * 32767)))
    return stream


class Rounding(unittest.TestCase):
    def test_ties_away_from_zero(self):
        self.assertEqual(model.round_shift(6, 2), 2)
        self.assertEqual(model.round_shift(-6, 2), -2)
        self.assertEqual(model.round_shift(2, 2), 1)
        self.assertEqual(model.round_shift(-2, 2), -1)
        self.assertEqual(model.round_shift(5, 2), 1)
        self.assertEqual(model.round_shift(-5, 2), -1)
        self.assertEqual(model.round_shift(7, 2), 2)
        self.assertEqual(model.round_shift(-7, 2), -2)


class Subtractor(unittest.TestCase):
    def test_sum_over_one(self):
        half = 1 << 14
        lane_sum = 5 << 28
        self.assertEqual(model.subtract((half, 0), (lane_sum, 0)), (-24576, 0))

    def test_tie_after_difference(self):
        residual = model.subtract((4, -4), (81920, -81920))
        self.assertEqual(residual, (2, -2))
        rounded_first = 4 - model.round_shift(81920, 15)
        self.assertEqual(rounded_first, 1)

    def test_saturation(self):
        self.assertEqual(model.subtract((-32768, 0), (1 << 29, 0))[0], -32768)
        self.assertEqual(model.subtract((29491, 0), (-(29491 << 15), 0))[0], 32767)


class SaturationFlag(unittest.TestCase):
    def test_full_scale_is_not_clipped(self):
        self.assertEqual(model.subtract((32767, -32768), (0, 0)), (32767, -32768))
        self.assertFalse(model.clipped((32767, -32768), (0, 0)))

    def test_rounding_boundary(self):
        half = 1 << 14
        # 32767.5 rounds away from zero to 32768, which clips to the same 32767
        self.assertEqual(model.subtract((32767, 0), (-half, 0)), (32767, 0))
        self.assertTrue(model.clipped((32767, 0), (-half, 0)))
        self.assertFalse(model.clipped((32767, 0), (-half + 1, 0)))
        self.assertEqual(model.subtract((0, -32768), (0, half)), (0, -32768))
        self.assertTrue(model.clipped((0, -32768), (0, half)))
        self.assertFalse(model.clipped((0, -32768), (0, half - 1)))

    def test_either_component(self):
        large = 1 << 30
        self.assertTrue(model.clipped((0, -32768), (0, large)))
        self.assertTrue(model.clipped((-32768, 0), (large, 0)))
        self.assertTrue(model.clipped((-32768, 32767), (large, -large)))
        self.assertFalse(model.clipped((-16384, 16383), (large // 2, -large // 2)))

    def test_divergent_step(self):
        clips = {}
        for step in (6, 7):
            state = model.Channel()
            clips[step] = []
            for n in range(260):
                residual = state.step(24000, 0, step, adapt=True)
                if state.clipped:
                    clips[step].append(n)
                    self.assertIn(residual[0], (32767, -32768))
        self.assertEqual(clips[6][0], 108)
        self.assertEqual(clips[7], [])

    def test_bypass_never_clips(self):
        state = model.Channel()
        for n in range(40):
            residual = state.step(32767, -32768, adapt=False)
            self.assertFalse(state.clipped)
        self.assertEqual(residual, (32767, -32768))


class StatusFlags(unittest.TestCase):
    def test_sticky_and_cleared_by_one(self):
        flags = model.SaturationFlags()
        flags.edge(saturated=2)
        flags.edge(saturated=7)
        flags.edge()
        self.assertEqual(flags.read(), 0x8400_0000)
        flags.edge(write=0x0000_0007)
        flags.edge(write=0x0400_0000)
        self.assertEqual(flags.read(), 0x8000_0000)

    def test_set_wins_over_clear(self):
        flags = model.SaturationFlags()
        flags.edge(saturated=3)
        flags.edge(saturated=3, write=0xFF00_0000)
        self.assertEqual(flags.read(), 0x0800_0000)
        flags.edge(saturated=1, write=0xFF00_0000)
        self.assertEqual(flags.read(), 0x0200_0000)

    def test_reset(self):
        flags = model.SaturationFlags()
        flags.edge(saturated=0)
        flags.reset()
        self.assertEqual(flags.read(), 0)

    def test_unserved_tags(self):
        flags = model.SaturationFlags(lanes=2)
        flags.edge(saturated=5)
        flags.edge(saturated=3)
        self.assertEqual(flags.read(), 0x0800_0000)


class CoefficientWrite(unittest.TestCase):
    def test_tie_on_the_sum(self):
        step = 6
        shift = 15 + step
        product = -3 << (shift - 1)
        # w = 2, P = -1.5 LSB: the sum is +0.5 LSB and rounds to 1
        replica = (1, 0)
        error = (0, 0)
        weight = (2, 0)
        exact = model.round_shift((weight[0] << shift) + product, shift)
        self.assertEqual(exact, 1)
        rounded_first = weight[0] + model.round_shift(product, shift)
        self.assertEqual(rounded_first, 0)
        self.assertEqual(model.update_tap(weight, error, replica, step), weight)

    def test_update_tap_tie(self):
        step = 14
        # e * conj(x) = 2^28 exactly, a half LSB at step 14
        self.assertEqual(model.update_tap((0, 0), (1 << 14, 0), (1 << 14, 0), step), (1, 0))
        self.assertEqual(model.update_tap((0, 0), (-(1 << 14), 0), (1 << 14, 0), step), (-1, 0))

    def test_saturation(self):
        self.assertEqual(model.update_tap((32767, 0), (32767, 0), (32767, 0), 6)[0], 32767)
        self.assertEqual(model.update_tap((-32768, 0), (-32768, 0), (32767, 0), 6)[0], -32768)


class Cordic(unittest.TestCase):
    def test_rotation_never_exceeds_full_scale(self):
        largest = 0
        smallest_amplitude = 1 << 20
        for phase in range(1 << 16):
            i, q = model.cordic_rotate(phase)
            largest = max(largest, abs(i), abs(q))
            smallest_amplitude = min(smallest_amplitude, math.hypot(i, q))
        self.assertLessEqual(largest, 32767)
        self.assertGreater(smallest_amplitude, 32700)

    def test_rotation_quadrants(self):
        self.assertLessEqual(abs(model.cordic_rotate(0)[1]), 4)
        self.assertGreater(model.cordic_rotate(0)[0], 32700)
        self.assertGreater(model.cordic_rotate(16384)[1], 32700)
        self.assertLess(model.cordic_rotate(32768)[0], -32700)
        self.assertLess(model.cordic_rotate(49152)[1], -32700)

    def test_vectoring_angles(self):
        cases = [((32767, 0), 0), ((0, 32767), 16384), ((-32768, 0), 32768),
                 ((0, -32768), 49152), ((23170, 23170), 8192), ((-23170, -23170), 40960)]
        for (i, q), expected in cases:
            error = (model.cordic_vector(i, q) - expected + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), 3, (i, q))


class Power(unittest.TestCase):
    def test_settles_on_constant_energy(self):
        power = 0
        for _ in range(3000):
            power = model.power_update(power, (1000, -2000))
        # rounding leaves P within 31 of a constant E
        self.assertLess(abs(power - 5_000_000), 32)

    def test_range(self):
        power = 0
        for _ in range(3000):
            power = model.power_update(power, (-32768, -32768))
        self.assertLessEqual(power, 1 << 31)
        self.assertGreater(power, (1 << 31) - 32)


class Loop(unittest.TestCase):
    def test_cancels_the_host(self):
        stream = host_stream(1, 3000, seed=3)
        outputs, state = model.run(stream, channels=1, settings={0: (8, True, False)})
        composite = sum(i * i + q * q for _, i, q in stream[-500:])
        residual = sum(i * i + q * q for _, i, q in outputs[-500:])
        # at least 20 dB of the host removed
        self.assertLess(residual, composite / 100)

    def test_delay_line_order(self):
        state = model.Channel()
        residuals = []
        for n in range(70):
            residuals.append(state.step(1000 + n, -n, adapt=False))
        # adapt 0: from the second sample on, the residual is d[n-32]
        self.assertEqual(residuals[40], (1000 + 8, -8))
        self.assertEqual(residuals[31], (0, 0))

    def test_reset_settings_pass_the_composite(self):
        stream = host_stream(8, 200, seed=5)
        outputs, state = model.run(stream)
        for channel in range(8):
            inputs = [(i, q) for c, i, q in stream if c == channel]
            residuals = [(i, q) for c, i, q in outputs if c == channel]
            expected = [(0, 0)] * model.DELAY + inputs[:-model.DELAY]
            self.assertEqual(residuals, expected, channel)
            self.assertEqual(state[channel].weights, [(0, 0)] * model.TAPS)


class MemoryMaps(unittest.TestCase):
    samples = 230

    def compare(self, lanes, **maps):
        stream = host_stream(2 * lanes, self.samples, seed=lanes)
        generator = random.Random(lanes)
        flat = [model.Channel() for _ in range(2 * lanes)]
        lane_model = hrc_lanes.LaneChannels(lanes, **maps)
        for count, (channel, i, q) in enumerate(stream):
            step = 6 + (count // 97) % 9
            adapt = generator.random() > 0.02
            freeze = generator.random() < 0.05
            expected = flat[channel].step(i, q, step, adapt, freeze)
            got = lane_model.step(channel, i, q, step, adapt, freeze)
            if expected != got:
                return False
        return True

    def test_four_lanes(self):
        self.assertTrue(self.compare(4))

    def test_three_lanes(self):
        self.assertTrue(self.compare(3))

    def test_two_lanes(self):
        self.assertTrue(self.compare(2))

    def test_two_lanes_with_the_four_lane_map_aliases(self):
        self.assertFalse(self.compare(2, stride=32))

    def test_three_lanes_with_a_short_ring_fails(self):
        self.assertFalse(self.compare(3, ring=32))

    def test_ring_of_t_plus_one_fails(self):
        self.assertFalse(self.compare(4, ring=25))


if __name__ == "__main__":
    unittest.main()
