# Kura-TES reference model tests

import random
import struct
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fp32, gen_vectors
from model.kura_tes_model import (
    KuraTesModel,
    axis_weights,
    factor_fixed,
    factor_steps,
    point_beats,
)
from model.stimulus import (
    DENORMAL,
    FLOAT_ONE,
    NEGATIVE_INFINITY,
    NEGATIVE_ZERO,
    PAYLOAD_NAN,
    POSITIVE_INFINITY,
    QUIET_NAN,
    StreamBuilder,
    add_shared_pair,
    factor_value,
    random_control_points,
    random_float,
    random_vec4,
)
from model.stream import (
    MODE_FRAC_EVEN,
    MODE_FRAC_ODD,
    MODE_INTEGER,
    MODE_POW2,
    MODES,
    read_hex,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ONE_TENTH = 0x3DCCCCCD
SEVEN_TENTHS = 0x3F333333
FLOAT_MAX = 0x7F7FFFFF


def compare_pairs(model, beats, pairs):
    """Return (mismatching points, compared points) over every shared edge."""
    points = {(p.patch.patch_id, p.index): p for p in model.points(beats)}
    mismatches = 0
    compared = 0
    for id_x, id_y, matches in pairs:
        for index_x, index_y in matches:
            compared += 1
            if points[(id_x, index_x)].attributes != points[(id_y, index_y)].attributes:
                mismatches += 1
    return mismatches, compared


def shared_edge_stream(seed, modes=MODES, pairs_per_kind=2):
    """Build pairs of every domain combination and direction with random edges."""
    rng = random.Random(seed)
    builder = StreamBuilder()
    pairs = []
    kinds = ((True, True), (False, False), (True, False), (False, True))
    for mode in modes:
        for quad_x, quad_y in kinds:
            for same_direction in (False, True):
                for _ in range(pairs_per_kind):
                    edge_x = rng.randrange(4 if quad_x else 3)
                    edge_y = rng.randrange(4 if quad_y else 3)
                    attributes = rng.randint(1, 3)
                    pairs.append(add_shared_pair(builder, rng, mode, attributes, quad_x, quad_y,
                                                 edge_x, edge_y, same_direction, low=1, high=10))
    return builder.beats, pairs


def float_oracle(value):
    """Round a double to FP32 through struct, as an independent check."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


class Fp32Multiply(unittest.TestCase):
    def test_exact_products(self):
        self.assertEqual(fp32.multiply(FLOAT_ONE, FLOAT_ONE), FLOAT_ONE)
        self.assertEqual(fp32.multiply(0x40000000, 0x40400000), 0x40C00000)
        self.assertEqual(fp32.multiply(0xBF800000, 0x40000000), 0xC0000000)

    def test_tie_rounds_to_even(self):
        # Check (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24, a tie that keeps the even 1 + 2^-11
        self.assertEqual(fp32.multiply(0x3F800800, 0x3F800800), 0x3F801000)

        # Check (1 + 2^-23) (1 - 2^-24) = 1 + 2^-24 - 2^-47, just below the tie
        self.assertEqual(fp32.multiply(0x3F800001, 0x3F7FFFFF), FLOAT_ONE)

    def test_overflow(self):
        self.assertEqual(fp32.multiply(FLOAT_MAX, 0x40000000), POSITIVE_INFINITY)
        self.assertEqual(fp32.multiply(FLOAT_MAX | 0x80000000, 0x40000000), NEGATIVE_INFINITY)
        self.assertEqual(fp32.multiply(FLOAT_MAX, FLOAT_ONE), FLOAT_MAX)

    def test_flush(self):
        two_to_minus_63 = 0x20000000
        self.assertEqual(fp32.multiply(two_to_minus_63, two_to_minus_63), 0x00800000)
        self.assertEqual(fp32.multiply(0x0D800000, 0x30800000), 0x00000000)
        self.assertEqual(fp32.multiply(0x8D800000, 0x30800000), NEGATIVE_ZERO)

        # Round 2^-126 (1 - 2^-46) up to 2^-126, which is kept
        below = fp32.from_fraction((1 << 23) - 1, 1 << 86)
        above = fp32.from_fraction((1 << 23) + 1, 1 << 86)
        self.assertEqual(fp32.multiply(below, above), 0x00800000)

        # Flush 2^-126 (1 - 2^-24), exactly representable with an unbounded exponent
        self.assertEqual(fp32.multiply(0x00800000, 0x3F7FFFFF), 0x00000000)

    def test_denormal_inputs(self):
        self.assertEqual(fp32.multiply(DENORMAL, FLOAT_ONE), 0x00000000)
        self.assertEqual(fp32.multiply(DENORMAL | 0x80000000, FLOAT_ONE), NEGATIVE_ZERO)
        self.assertEqual(fp32.multiply(DENORMAL, POSITIVE_INFINITY), QUIET_NAN)

    def test_nan_and_infinity(self):
        self.assertEqual(fp32.multiply(PAYLOAD_NAN, FLOAT_ONE), QUIET_NAN)
        self.assertEqual(fp32.multiply(0xFFFFFFFF, FLOAT_ONE), QUIET_NAN)
        self.assertEqual(fp32.multiply(POSITIVE_INFINITY, 0x00000000), QUIET_NAN)
        self.assertEqual(fp32.multiply(NEGATIVE_ZERO, NEGATIVE_INFINITY), QUIET_NAN)
        self.assertEqual(fp32.multiply(POSITIVE_INFINITY, 0xC0000000), NEGATIVE_INFINITY)

    def test_zero_sign(self):
        self.assertEqual(fp32.multiply(NEGATIVE_ZERO, 0x40400000), NEGATIVE_ZERO)
        self.assertEqual(fp32.multiply(NEGATIVE_ZERO, 0xC0400000), 0x00000000)
        self.assertEqual(fp32.multiply(0xC0000000, 0x00000000), NEGATIVE_ZERO)

    def test_random_against_struct(self):
        # Compare with the host's rounding where a double holds the exact product
        rng = random.Random(11)
        for _ in range(20000):
            a = random_float(rng, 64, 190)
            b = random_float(rng, 64, 190)
            self.assertEqual(fp32.multiply(a, b), float_oracle(float_of(a) * float_of(b)))


class Fp32Add(unittest.TestCase):
    def test_tie_rounds_to_even(self):
        two_to_minus_24 = 0x33800000
        self.assertEqual(fp32.add(FLOAT_ONE, two_to_minus_24), FLOAT_ONE)
        self.assertEqual(fp32.add(0x3F800001, two_to_minus_24), 0x3F800002)
        self.assertEqual(fp32.add(0xBF800001, 0xB3800000), 0xBF800002)

    def test_overflow(self):
        # Round the largest value plus half an ulp up to 2^128
        self.assertEqual(fp32.add(FLOAT_MAX, 0x73000000), POSITIVE_INFINITY)
        self.assertEqual(fp32.add(FLOAT_MAX, 0x72800000), FLOAT_MAX)
        self.assertEqual(fp32.add(FLOAT_MAX | 0x80000000, 0xF3000000), NEGATIVE_INFINITY)

    def test_flush(self):
        self.assertEqual(fp32.add(0x00800001, 0x80800000), 0x00000000)
        self.assertEqual(fp32.add(0x00800000, 0x80800001), NEGATIVE_ZERO)
        self.assertEqual(fp32.add(0x01000000, 0x80800001), 0x00000000)
        self.assertEqual(fp32.add(0x00C00000, 0x80800000), 0x00000000)
        self.assertEqual(fp32.add(0x01000000, 0x80800000), 0x00800000)

    def test_denormal_inputs(self):
        self.assertEqual(fp32.add(DENORMAL, FLOAT_ONE), FLOAT_ONE)
        self.assertEqual(fp32.add(DENORMAL, DENORMAL), 0x00000000)
        self.assertEqual(fp32.add(DENORMAL | 0x80000000, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(fp32.add(DENORMAL | 0x80000000, 0x00000000), 0x00000000)

    def test_nan_and_infinity(self):
        self.assertEqual(fp32.add(POSITIVE_INFINITY, NEGATIVE_INFINITY), QUIET_NAN)
        self.assertEqual(fp32.add(NEGATIVE_INFINITY, POSITIVE_INFINITY), QUIET_NAN)
        self.assertEqual(fp32.add(POSITIVE_INFINITY, POSITIVE_INFINITY), POSITIVE_INFINITY)
        self.assertEqual(fp32.add(NEGATIVE_INFINITY, FLOAT_MAX), NEGATIVE_INFINITY)
        self.assertEqual(fp32.add(PAYLOAD_NAN, POSITIVE_INFINITY), QUIET_NAN)
        self.assertEqual(fp32.add(FLOAT_ONE, 0xFFC00001), QUIET_NAN)

    def test_signed_zeros(self):
        self.assertEqual(fp32.add(0x00000000, NEGATIVE_ZERO), 0x00000000)
        self.assertEqual(fp32.add(NEGATIVE_ZERO, 0x00000000), 0x00000000)
        self.assertEqual(fp32.add(NEGATIVE_ZERO, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(fp32.add(FLOAT_ONE, 0xBF800000), 0x00000000)
        self.assertEqual(fp32.add(0xBF800000, FLOAT_ONE), 0x00000000)
        self.assertEqual(fp32.add(NEGATIVE_ZERO, 0xC0000000), 0xC0000000)

    def test_random_against_struct(self):
        # Keep exponents within 29 of each other so that a double holds the exact sum
        rng = random.Random(12)
        for _ in range(20000):
            a = random_float(rng, 100, 150)
            exponent = (a >> 23) & 0xFF
            b = random_float(rng, exponent - 28, exponent + 28)
            self.assertEqual(fp32.add(a, b), float_oracle(float_of(a) + float_of(b)))


class Fp32Scaled(unittest.TestCase):
    def test_weights(self):
        self.assertEqual(fp32.round_scaled_48(1 << 48), FLOAT_ONE)
        self.assertEqual(fp32.round_scaled_48(1), 0x27800000)
        self.assertEqual(fp32.round_scaled_48(0), 0x00000000)

        # Round 2^24 + 1 and 2^24 + 3 units, both ties, to even
        self.assertEqual(fp32.round_scaled_48((1 << 24) + 1), 0x33800000)
        self.assertEqual(fp32.round_scaled_48((1 << 24) + 3), 0x33800002)

    def test_axis_weights_at_one_eighth(self):
        weights = axis_weights(8192)
        expected = [fp32.from_fraction(k, 512) for k in (343, 147, 21, 1)]
        self.assertEqual(weights, expected)
        self.assertEqual(weights, [0x3F2B8000, 0x3E930000, 0x3D280000, 0x3B000000])

    def test_from_fraction(self):
        self.assertEqual(fp32.from_fraction(1, 10), ONE_TENTH)
        self.assertEqual(fp32.from_fraction(7, 10), SEVEN_TENTHS)
        self.assertEqual(fp32.from_fraction(-3, 2), 0xBFC00000)


class FactorProcessing(unittest.TestCase):
    def test_fixed_point(self):
        self.assertEqual(factor_fixed(factor_value(3999, 1000), MODE_INTEGER), 1023)
        self.assertEqual(factor_fixed(factor_value(100), MODE_INTEGER), 64 * 256)
        self.assertEqual(factor_fixed(factor_value(1, 2), MODE_INTEGER), 256)
        self.assertEqual(factor_fixed(factor_value(1), MODE_FRAC_EVEN), 512)
        self.assertEqual(factor_fixed(factor_value(64), MODE_FRAC_ODD), 63 * 256)
        self.assertEqual(factor_fixed(QUIET_NAN, MODE_FRAC_EVEN), 512)
        self.assertEqual(factor_fixed(NEGATIVE_ZERO, MODE_INTEGER), 256)
        self.assertEqual(factor_fixed(POSITIVE_INFINITY, MODE_FRAC_ODD), 63 * 256)

    def test_counts(self):
        cases = [
            (MODE_INTEGER, factor_value(3999, 1000), 4),
            (MODE_INTEGER, factor_value(5), 5),
            (MODE_POW2, factor_value(5), 8),
            (MODE_POW2, factor_value(1), 1),
            (MODE_FRAC_ODD, factor_value(7, 2), 5),
            (MODE_FRAC_ODD, factor_value(3), 3),
            (MODE_FRAC_EVEN, factor_value(7, 2), 4),
            (MODE_FRAC_EVEN, factor_value(1), 2),
        ]
        for mode, bits, count in cases:
            self.assertEqual(len(factor_steps(bits, mode)) - 1, count)

    def test_step_tables(self):
        self.assertEqual(factor_steps(factor_value(1), MODE_INTEGER), [0, 65536])
        self.assertEqual(factor_steps(factor_value(3), MODE_INTEGER), [0, 21846, 43690, 65536])
        self.assertEqual(factor_steps(factor_value(7, 2), MODE_FRAC_ODD),
                         [0, 18724, 23406, 42130, 46812, 65536])
        self.assertEqual(factor_steps(factor_value(5, 2), MODE_FRAC_EVEN),
                         [0, 26214, 32768, 39322, 65536])

    def test_symmetric_everywhere(self):
        # Sweep every quantized factor of every mode
        for mode in MODES:
            for fixed in range(256, 64 * 256 + 1, 7):
                table = factor_steps(factor_value(fixed, 256), mode)
                count = len(table) - 1
                for i in range(count + 1):
                    self.assertEqual(table[i] + table[count - i], 65536)
                for i in range(count):
                    self.assertLess(table[i], table[i + 1])


class Stream(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(21)

    def test_point_counts(self):
        builder = StreamBuilder()
        builder.config(MODE_INTEGER, True, 1)
        builder.patch(True, [factor_value(8)] * 6, random_control_points(self.rng, True, 1))
        builder.config(MODE_INTEGER, False, 1)
        builder.patch(False, [factor_value(1)] * 6, random_control_points(self.rng, False, 1))
        points = KuraTesModel().points(builder.beats)

        quad = [p for p in points if p.patch.quad]
        triangle = [p for p in points if not p.patch.quad]
        self.assertEqual(len(quad), 81)
        self.assertEqual(sum(p.on_edge for p in quad), 32)
        self.assertEqual(len(triangle), 3)
        self.assertEqual([(p.u, p.v) for p in triangle], [(65536, 0), (0, 65536), (0, 0)])
        self.assertTrue(quad[-1].last and triangle[-1].last)
        self.assertEqual(sum(p.last for p in points), 2)

    def test_corners_are_control_points(self):
        builder = StreamBuilder()
        builder.config(MODE_FRAC_ODD, True, 2)
        control_points = random_control_points(self.rng, True, 2)
        control_points[0][0] = (NEGATIVE_ZERO, DENORMAL, POSITIVE_INFINITY, PAYLOAD_NAN)
        control_points[0][5] = (QUIET_NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY, QUIET_NAN)
        builder.patch(True, [factor_value(3)] * 6, control_points)
        points = KuraTesModel().points(builder.beats)

        # Check that an off-edge NaN or infinity never reaches an edge point
        corner = points[0]
        self.assertEqual(corner.attributes[0], (0, 0, POSITIVE_INFINITY, QUIET_NAN))
        self.assertEqual(corner.attributes[1], control_points[1][0])
        for point in points:
            if not point.on_edge:
                continue
            components = point.attributes[0] if point.edge_id in (1, 2) else point.attributes[0][:2]
            for component in components:
                self.assertFalse(fp32.is_nan(component) or fp32.is_infinity(component))

    def test_drop_until_configuration(self):
        # Keep w at 1.0 so that no control-point beat looks like a configuration
        control_points = random_control_points(self.rng, True, 1)
        control_points[0] = [vec[:3] + (FLOAT_ONE,) for vec in control_points[0]]
        builder = StreamBuilder()
        builder.patch(True, [factor_value(2)] * 6, control_points)
        builder.raw(0)
        builder.config(MODE_INTEGER, True, 1)
        builder.raw(3 << 254)
        builder.raw(0)
        live = builder.patch(True, [factor_value(2)] * 6, control_points)
        points = KuraTesModel().points(builder.beats)
        self.assertEqual({p.patch.patch_id for p in points}, {live})
        self.assertEqual(len(points), 9)

    def test_culling(self):
        builder = StreamBuilder()
        control_points = random_control_points(self.rng, True, 2)
        builder.config(MODE_POW2, True, 2)
        for bad in (0x00000000, NEGATIVE_ZERO, 0xC0000000, QUIET_NAN, NEGATIVE_INFINITY, DENORMAL):
            for edge in range(4):
                factors = [factor_value(2)] * 6
                factors[edge] = bad
                builder.patch(True, factors, control_points)

        # Send a header of the other domain; its beat count follows the configuration
        builder.patch(True, [factor_value(2)] * 6, control_points, header_quad=False)

        # Keep patches whose inner factors are bad, which only take the minimum
        kept = builder.patch(True, [factor_value(2)] * 4 + [QUIET_NAN, 0xC0000000], control_points)
        points = KuraTesModel().points(builder.beats)
        self.assertEqual({p.patch.patch_id for p in points}, {kept})
        self.assertEqual(len(points), 8)

    def test_reserved_fields_ignored(self):
        control_points = random_control_points(self.rng, False, 3)
        plain = StreamBuilder()
        plain.config(MODE_FRAC_EVEN, False, 3)
        plain.patch(False, [factor_value(5, 2)] * 6, control_points)
        noisy = StreamBuilder()
        noisy.config(MODE_FRAC_EVEN, False, 3, reserved=self.rng.getrandbits(256))
        noisy.patch(False, [factor_value(5, 2)] * 6, control_points, reserved=self.rng.getrandbits(256))
        model = KuraTesModel()
        self.assertEqual(model.run(plain.beats), model.run(noisy.beats))

    def test_output_layout(self):
        for attributes in range(1, 9):
            builder = StreamBuilder()
            builder.config(MODE_INTEGER, True, attributes)
            control_points = random_control_points(self.rng, True, attributes)
            builder.patch(True, [factor_value(2)] * 6, control_points)
            points = KuraTesModel().points(builder.beats)
            beats = point_beats(points[2])
            self.assertEqual(len(beats), 1 + attributes // 2)

            # Check the first beat's fields
            first = beats[0]
            self.assertEqual((first >> 128) & 0xFFFFFFFF, 1)
            self.assertEqual((first >> 160) & 0xFFFF, 2)
            self.assertEqual((first >> 176) & 0x1FFFF, 65536)
            self.assertEqual((first >> 193) & 0x1FFFF, 0)
            self.assertEqual((first >> 210) & 7, 0b011)
            self.assertEqual(first >> 213, 0)

            # Check that a corner carries its control points and the even tail is zero
            self.assertEqual(first & ((1 << 128) - 1), sum(c << (32 * k) for k, c in enumerate(
                tuple(0 if fp32.is_zero(v) else v for v in control_points[0][3]))))
            if attributes % 2 == 0:
                self.assertEqual(beats[-1] >> 128, 0)


class SharedEdges(unittest.TestCase):
    def r1_stream(self):
        """Build the two quads of the design review's first case."""
        rng = random.Random(31)
        points_a = random_control_points(rng, True, 1)
        points_b = random_control_points(rng, True, 1)
        zero_tail = (0, 0, 0)
        for k, x in enumerate((ONE_TENTH, ONE_TENTH, ONE_TENTH, SEVEN_TENTHS)):
            points_a[0][k] = (x,) + zero_tail
            points_b[0][4 * k] = (x,) + zero_tail
        builder = StreamBuilder()
        builder.config(MODE_INTEGER, True, 1)
        id_a = builder.patch(True, [factor_value(8)] * 6, points_a)
        id_b = builder.patch(True, [factor_value(8)] * 6, points_b)
        return builder.beats, id_a, id_b

    def test_r1(self):
        beats, id_a, id_b = self.r1_stream()
        for num_fma in (1, 2, 3):
            points = KuraTesModel(num_fma).points(beats)
            edge_a = {p.step: p for p in points if p.patch.patch_id == id_a and p.edge_id == 0
                      and p.on_edge}
            edge_b = {p.step: p for p in points if p.patch.patch_id == id_b and p.edge_id == 3
                      and p.on_edge}
            by_index = {(p.patch.patch_id, p.index): p for p in points}

            # Check that A steps from its start while B steps from its end
            for step in range(1, 8):
                self.assertFalse(edge_a[step].reverse)
                self.assertTrue(edge_b[8 - step].reverse)
                self.assertEqual(edge_a[step].u, edge_b[8 - step].v)
                self.assertEqual(edge_a[step].attributes, edge_b[8 - step].attributes)

            # Check both corners, A's 0 and 3 against B's 0 and 12
            self.assertEqual(by_index[(id_a, 0)].attributes, by_index[(id_b, 0)].attributes)
            self.assertEqual(by_index[(id_a, 8)].attributes, by_index[(id_b, 24)].attributes)

            # Both patches sum the four edge terms in unit 0 from the 0.1 corner, which is
            # their canonical end because its vec4 is the smaller 128-bit value
            self.assertEqual(edge_a[1].attributes[0][0], 0x3DCF3333)
            self.assertEqual(edge_b[7].attributes[0][0], 0x3DCF3333)

    def test_split_sum_pitfall(self):
        weights = axis_weights(8192)
        terms = [fp32.multiply(w, x) for w, x in zip(weights, (ONE_TENTH,) * 3 + (SEVEN_TENTHS,))]

        # Sum in one unit, in order
        total = 0
        for term in terms:
            total = fp32.add(total, term)
        self.assertEqual(total, 0x3DCF3333)

        # Split even and odd over two units, then combine
        even = fp32.add(fp32.add(0, terms[0]), terms[2])
        odd = fp32.add(fp32.add(0, terms[1]), terms[3])
        self.assertEqual(fp32.add(even, odd), 0x3DCF3332)

    def test_random_pairs_every_mode(self):
        beats, pairs = shared_edge_stream(41)
        for num_fma in (1, 2, 3):
            mismatches, compared = compare_pairs(KuraTesModel(num_fma), beats, pairs)
            print("shared edges, NUM_FMA {}: {} points compared, {} mismatches".format(
                num_fma, compared, mismatches))
            self.assertGreater(compared, 400)
            self.assertEqual(mismatches, 0)

    def tie_pair(self, quad_x, quad_y, same_direction, palindrome, factor):
        rng = random.Random(51 + 2 * quad_x + quad_y)
        builder = StreamBuilder()
        points_x = random_control_points(rng, quad_x, 2)
        edge_x = 1
        edge_y = 2
        indices = ((3, 7, 11, 15) if quad_x else (3, 6, 8, 9))
        corner = random_vec4(rng)
        inner = [random_vec4(rng), random_vec4(rng)]

        # Tie the corners in every attribute, and the inner pair too for a palindrome
        for attribute in points_x:
            attribute[indices[0]] = corner
            attribute[indices[3]] = corner
            attribute[indices[1]] = inner[0]
            attribute[indices[2]] = inner[0] if palindrome else inner[1]
        pair = add_shared_pair(builder, rng, MODE_INTEGER, 2, quad_x, quad_y, edge_x, edge_y,
                               same_direction, factor=factor, points_x=points_x)
        return builder.beats, [pair]

    def test_tie_break_and_palindrome(self):
        model = KuraTesModel()
        for palindrome in (False, True):
            for quad_x, quad_y in ((True, True), (False, False), (True, False)):
                for same_direction in (False, True):
                    for factor in (factor_value(3), factor_value(8), factor_value(5)):
                        beats, pairs = self.tie_pair(quad_x, quad_y, same_direction, palindrome,
                                                     factor)
                        patches = model.parse(beats)
                        self.assertEqual(patches[0].symmetric[1], palindrome)
                        mismatches, compared = compare_pairs(model, beats, pairs)
                        self.assertEqual(mismatches, 0)

    def test_factor_three_positions(self):
        beats, pairs = self.tie_pair(True, True, False, False, factor_value(3))
        points = {(p.patch.patch_id, p.index): p for p in KuraTesModel().points(beats)}
        id_x, id_y, matches = pairs[0]

        # Check that both patches put the inner edge points at 21,846 and 43,690
        parameters = []
        for index_x, index_y in matches[1:3]:
            point_x = points[(id_x, index_x)]
            point_y = points[(id_y, index_y)]
            parameters.append((point_x.v, point_y.u))
        self.assertEqual(parameters, [(21846, 21846), (43690, 43690)])

    def test_broken_model_is_caught(self):
        class FlippedModel(KuraTesModel):
            def edge_reverse(self, point, attribute):
                reverse = super().edge_reverse(point, attribute)
                if point.patch.serial == 1:
                    return not reverse
                return reverse

        beats, pairs = shared_edge_stream(61, modes=(MODE_INTEGER,), pairs_per_kind=1)
        mismatches, compared = compare_pairs(FlippedModel(), beats, pairs)
        print("flipped order in one patch: {} of {} points differ".format(mismatches, compared))
        self.assertGreater(mismatches, 0)


    def position_stream(self):
        """Build the two pairs whose edge reads the same both ways in attribute 0 only."""
        builder = StreamBuilder()
        _, position_pairs = gen_vectors.case_shared_edges(builder)
        return builder.beats, position_pairs

    def position_mismatches(self, model, beats, pairs):
        points = {(p.patch.patch_id, p.index): p for p in model.points(beats)}
        words = 0
        for id_x, id_y, matches in pairs:
            for index_x, index_y in matches:
                position_x = points[(id_x, index_x)].attributes[0]
                position_y = points[(id_y, index_y)].attributes[0]
                words += sum(a != b for a, b in zip(position_x, position_y))
        return words

    def test_position_ignores_later_attributes(self):
        beats, pairs = self.position_stream()
        for num_fma in (1, 2, 3):
            self.assertEqual(self.position_mismatches(KuraTesModel(num_fma), beats, pairs), 0)

        # Check that the position still takes the canonical end from attribute 0 alone
        patches = KuraTesModel().parse(beats)
        by_id = {patch.patch_id: patch for patch in patches}
        for id_x, id_y, _ in pairs:
            self.assertTrue(by_id[id_x].position_symmetric[0])
            self.assertTrue(by_id[id_y].position_symmetric[2])
            self.assertFalse(by_id[id_y].symmetric[2])

    def test_folded_position_order_is_caught(self):
        class FoldedModel(KuraTesModel):
            def edge_reverse(self, point, attribute):
                return point.reverse

        beats, pairs = self.position_stream()
        first = self.position_mismatches(FoldedModel(), beats, pairs[:1])
        second = self.position_mismatches(FoldedModel(), beats, pairs[1:])
        print("position summed in the order of every attribute: {} and {} words differ".format(
            first, second))
        self.assertEqual((first, second), (8, 3))


class Vectors(unittest.TestCase):
    def test_files_match_generator(self):
        # Regenerate every case into a scratch folder and compare file by file
        with tempfile.TemporaryDirectory() as scratch:
            gen_vectors.main(["--out", scratch])
            generated = sorted(p.relative_to(scratch) for p in Path(scratch).rglob("*.hex"))
            stored = sorted(p.relative_to(CASES) for p in CASES.rglob("*.hex"))
            self.assertEqual(generated, stored)
            for name in generated:
                self.assertEqual((Path(scratch) / name).read_text(), (CASES / name).read_text(),
                                 str(name))

    def test_counts(self):
        for count_file in sorted(CASES.rglob("*.count.hex")):
            stream = count_file.name.split(".")[0]
            if stream == "pairs":
                continue
            inputs, outputs = read_hex(count_file)
            self.assertEqual(inputs, len(read_hex(count_file.with_name(stream + ".in.hex"))))
            self.assertEqual(outputs, len(read_hex(count_file.with_name(stream + ".out.hex"))))

    def test_stored_pairs_match(self):
        output = read_hex(CASES / "shared_edges" / "a.out.hex")
        words = read_hex(CASES / "shared_edges" / "pairs.hex")
        pair_count, edge_count = read_hex(CASES / "shared_edges" / "pairs.count.hex")
        self.assertEqual(pair_count, len(words))
        self.assertGreater(edge_count, 40)

        # Find each point's first beat from the model
        first_beats = set()
        beat = 0
        for point in KuraTesModel().points(read_hex(CASES / "shared_edges" / "a.in.hex")):
            first_beats.add(beat)
            beat += 1 + point.patch.attributes // 2
        self.assertEqual(beat, len(output))

        # Compare attribute 0 of a first beat and the whole of a further beat
        for word in words:
            beat_x = word >> 32
            beat_y = word & 0xFFFFFFFF
            self.assertNotEqual(beat_x, beat_y)
            mask = (1 << 128) - 1 if beat_x in first_beats else (1 << 256) - 1
            self.assertEqual(output[beat_x] & mask, output[beat_y] & mask)


if __name__ == "__main__":
    unittest.main(verbosity=2)
