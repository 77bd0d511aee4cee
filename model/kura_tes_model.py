# Kura-TES reference model

import argparse
import re
import sys
from dataclasses import dataclass, field
from math import factorial
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fp32
from model.stream import (
    BEAT_MASK,
    KIND_CONFIG,
    KIND_HEADER,
    MODE_FRAC_EVEN,
    MODE_FRAC_ODD,
    MODE_INTEGER,
    MODE_POW2,
    beat_kind,
    pack_vec4,
    read_hex,
    unpack_vec4,
    write_hex,
)

ONE = 65536
HALF = 32768

MODE_RANGE = {
    MODE_INTEGER: (1, 64),
    MODE_POW2: (1, 64),
    MODE_FRAC_ODD: (1, 63),
    MODE_FRAC_EVEN: (2, 64),
}

QUAD_EDGES = ((0, 1, 2, 3), (3, 7, 11, 15), (15, 14, 13, 12), (12, 8, 4, 0))
TRIANGLE_EDGES = ((0, 1, 2, 3), (3, 6, 8, 9), (9, 7, 4, 0))

TRIANGLE_EXPONENTS = (
    (3, 0, 0),
    (2, 1, 0),
    (1, 2, 0),
    (0, 3, 0),
    (2, 0, 1),
    (1, 1, 1),
    (0, 2, 1),
    (1, 0, 2),
    (0, 1, 2),
    (0, 0, 3),
)
TRIANGLE_COEFFICIENTS = tuple(
    6 // (factorial(i) * factorial(j) * factorial(k)) for i, j, k in TRIANGLE_EXPONENTS
)


@dataclass
class Configuration:
    mode: int
    quad: bool
    attributes: int


@dataclass
class Patch:
    serial: int
    patch_id: int
    factors: list
    mode: int
    quad: bool
    attributes: int
    control_points: list = field(default_factory=list)
    culled: bool = False
    canon_end: list = field(default_factory=list)
    symmetric: list = field(default_factory=list)
    position_canon_end: list = field(default_factory=list)
    position_symmetric: list = field(default_factory=list)


@dataclass
class Point:
    patch: Patch
    index: int
    u: int
    v: int
    on_edge: bool
    edge_id: int
    step: int
    position_reverse: bool
    reverse: bool
    last: bool = False
    attributes: list = field(default_factory=list)


# Factor processing

def factor_fixed(bits, mode):
    """Clamp a factor to the mode's range and truncate to 8 fraction bits."""
    low, high = MODE_RANGE[mode]

    # Take the minimum for NaN, zero and negative, the maximum for infinity
    if fp32.is_nan(bits) or fp32.is_zero(bits) or fp32.sign_of(bits):
        return 256 * low
    if fp32.is_infinity(bits):
        return 256 * high

    # Truncate the exact clamped value
    numerator, denominator = fp32.to_fraction(bits)
    if numerator < low * denominator:
        return 256 * low
    if numerator > high * denominator:
        return 256 * high
    return (numerator * 256) // denominator


def segment_count(fixed, mode):
    whole = -(-fixed // 256)
    if mode == MODE_INTEGER:
        return whole
    if mode == MODE_POW2:
        count = 1
        while count < whole:
            count *= 2
        return count
    if mode == MODE_FRAC_ODD:
        return whole if whole % 2 else whole + 1
    return whole + 1 if whole % 2 else whole


def step_length(fixed, count, mode):
    if mode in (MODE_FRAC_ODD, MODE_FRAC_EVEN):
        return (1 << 24) // fixed
    return (1 << 24) // (256 * count)


def step_table(count, length):
    """Return t(0) to t(n), symmetric about the middle."""
    middle = count // 2
    table = [0] * (count + 1)
    for i in range(middle):
        table[i] = i * length

    # Place the middle, then mirror the upper half
    if count % 2:
        table[middle] = HALF - length // 2
    else:
        table[middle] = HALF
    for i in range(middle + 1, count + 1):
        table[i] = ONE - table[count - i]
    return table


def factor_steps(bits, mode):
    fixed = factor_fixed(bits, mode)
    count = segment_count(fixed, mode)
    return step_table(count, step_length(fixed, count, mode))


# Culling and canonical ends

def is_culled(header_quad, factors, config):
    if header_quad != config.quad:
        return True
    outer = 4 if config.quad else 3
    for bits in factors[:outer]:
        if fp32.is_nan(bits) or fp32.is_zero(bits) or fp32.sign_of(bits):
            return True
    return False


def edge_direction(patch, edge, attributes=None):
    """Return (canon_end, symmetric) for one edge from the control points of its first attributes."""
    indices = (QUAD_EDGES if patch.quad else TRIANGLE_EDGES)[edge]
    first, near_first, near_last, last = indices
    for attribute in patch.control_points[:attributes]:
        pairs = ((first, last), (near_first, near_last))
        for start_side, end_side in pairs:
            start_value = pack_vec4(attribute[start_side])
            end_value = pack_vec4(attribute[end_side])
            if start_value != end_value:
                return end_value < start_value, False
    return False, True


# Domain points

def quad_edge_point(edge, t):
    if edge == 0:
        return t, 0
    if edge == 1:
        return ONE, t
    if edge == 2:
        return ONE - t, ONE
    return 0, ONE - t


def triangle_edge_point(edge, t):
    if edge == 0:
        return ONE - t, t
    if edge == 1:
        return 0, ONE - t
    return t, 0


def edge_is_reversed(symmetric, canon_end, step, count):
    if symmetric:
        return 2 * step > count
    return canon_end


def generate_points(patch):
    """Emit a patch's points in generator order, without attributes."""
    points = []
    edges = 4 if patch.quad else 3
    edge_point = quad_edge_point if patch.quad else triangle_edge_point

    # Step each outer edge from its start
    for edge in range(edges):
        table = factor_steps(patch.factors[edge], patch.mode)
        count = len(table) - 1
        for step in range(count):
            u, v = edge_point(edge, table[step])
            position_reverse = edge_is_reversed(patch.position_symmetric[edge],
                                                patch.position_canon_end[edge], step, count)
            reverse = edge_is_reversed(patch.symmetric[edge], patch.canon_end[edge], step, count)
            points.append(Point(patch, len(points), u, v, True, edge, step, position_reverse,
                                reverse))

    # Walk the inner grid row by row
    if patch.quad:
        table_u = factor_steps(patch.factors[4], patch.mode)
        table_v = factor_steps(patch.factors[5], patch.mode)
        for j in range(1, len(table_v) - 1):
            for i in range(1, len(table_u) - 1):
                points.append(Point(patch, len(points), table_u[i], table_v[j], False, 0, 0, False,
                                    False))
    else:
        table = factor_steps(patch.factors[3], patch.mode)
        count = len(table) - 1
        for j in range(1, count - 1):
            for i in range(1, count - j):
                u = table[i]
                v = table[j]
                if u + v > ONE:
                    raise AssertionError("inner triangle point outside the domain")
                points.append(Point(patch, len(points), u, v, False, 0, 0, False, False))

    points[-1].last = True
    return points


# Weights

def axis_weights(a):
    b = ONE - a
    exact = (b * b * b, 3 * a * b * b, 3 * a * a * b, a * a * a)
    return [fp32.round_scaled_48(value) for value in exact]


def quad_weights(u, v):
    along_u = axis_weights(u)
    along_v = axis_weights(v)
    return [fp32.multiply(along_u[i], along_v[j]) for j in range(4) for i in range(4)]


def triangle_weights(u, v):
    w = ONE - u - v
    weights = []
    for (i, j, k), coefficient in zip(TRIANGLE_EXPONENTS, TRIANGLE_COEFFICIENTS):
        weights.append(fp32.round_scaled_48(coefficient * u ** i * v ** j * w ** k))
    return weights


# Accumulation

def unit_orders(count, num_fma):
    """Split control points 0 to count - 1 over the units of an inner point."""
    return [list(range(unit, count, num_fma)) for unit in range(num_fma)]


def accumulate(weights, components, orders):
    """Sum weight * component per unit in order, then combine the units in order."""
    sums = []
    for order in orders:
        total = 0
        for index in order:
            if weights[index] == 0:
                continue
            total = fp32.add(total, fp32.multiply(weights[index], components[index]))
        sums.append(total)

    result = sums[0]
    for partial in sums[1:]:
        result = fp32.add(result, partial)
    return result


def design_num_fma():
    """Read the multiply-add count that rtl/tes_pkg.sv sets for the design."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "tes_pkg.sv"
    found = re.search(r"parameter\s+int\s+NUM_FMA\s*=\s*(\d+)", package.read_text())
    if not found:
        raise RuntimeError("no NUM_FMA in {}".format(package))
    return int(found.group(1))


class KuraTesModel:
    def __init__(self, num_fma=None):
        if num_fma is None:
            num_fma = design_num_fma()
        if num_fma not in (1, 2, 3):
            raise ValueError("NUM_FMA must be 1, 2 or 3")
        self.num_fma = num_fma

    # Parse the input stream into complete patches
    def parse(self, beats):
        config = None
        patches = []
        current = None
        remaining = 0
        serial = 0

        for beat in beats:
            beat &= BEAT_MASK

            # Collect control points of the open patch
            if remaining:
                low, high = unpack_vec4(beat & ((1 << 128) - 1)), unpack_vec4(beat >> 128)
                current.control_points.extend((low, high))
                remaining -= 1
                if remaining == 0:
                    patches.append(self.finish_patch(current))
                    current = None
                continue

            # Drop everything until the first configuration
            kind = beat_kind(beat)
            if kind == KIND_CONFIG:
                config = Configuration(beat & 3, bool((beat >> 2) & 1), ((beat >> 4) & 7) + 1)
                continue
            if config is None or kind != KIND_HEADER:
                continue

            # Open a patch with the configuration in force
            factors = [(beat >> (32 * k)) & 0xFFFFFFFF for k in range(6)]
            patch_id = (beat >> 192) & 0xFFFFFFFF
            header_quad = bool((beat >> 253) & 1)
            current = Patch(serial, patch_id, factors, config.mode, config.quad, config.attributes)
            current.culled = is_culled(header_quad, factors, config)
            serial += 1
            remaining = (8 if config.quad else 5) * config.attributes

        return patches

    def finish_patch(self, patch):
        # Regroup the flat list into attributes of 16 or 10 control points
        per_attribute = 16 if patch.quad else 10
        flat = patch.control_points
        patch.control_points = [
            flat[a * per_attribute:(a + 1) * per_attribute] for a in range(patch.attributes)
        ]

        # Find each edge's canonical end, for the position from attribute 0 alone
        for edge in range(4 if patch.quad else 3):
            canon_end, symmetric = edge_direction(patch, edge)
            patch.canon_end.append(canon_end)
            patch.symmetric.append(symmetric)
            canon_end, symmetric = edge_direction(patch, edge, 1)
            patch.position_canon_end.append(canon_end)
            patch.position_symmetric.append(symmetric)
        return patch

    def edge_reverse(self, point, attribute):
        return point.position_reverse if attribute == 0 else point.reverse

    def evaluate(self, point):
        patch = point.patch
        if patch.quad:
            weights = quad_weights(point.u, point.v)
        else:
            weights = triangle_weights(point.u, point.v)

        # Sum each component of each attribute, an edge point's from its chosen end
        point.attributes = []
        for index, attribute in enumerate(patch.control_points):
            if point.on_edge:
                edges = QUAD_EDGES if patch.quad else TRIANGLE_EDGES
                order = list(edges[point.edge_id])
                if self.edge_reverse(point, index):
                    order.reverse()
                orders = [order] + [[] for _ in range(self.num_fma - 1)]
            else:
                orders = unit_orders(len(weights), self.num_fma)
            vec = []
            for component in range(4):
                components = [cp[component] for cp in attribute]
                vec.append(accumulate(weights, components, orders))
            point.attributes.append(tuple(vec))
        return point

    def points(self, beats):
        result = []
        for patch in self.parse(beats):
            if patch.culled:
                continue
            for point in generate_points(patch):
                result.append(self.evaluate(point))
        return result

    def run(self, beats):
        output = []
        for point in self.points(beats):
            output.extend(point_beats(point))
        return output


def point_beats(point):
    """Lay a point out as 1 + floor(A / 2) output beats."""
    patch = point.patch
    first = pack_vec4(point.attributes[0])
    first |= patch.patch_id << 128
    first |= point.index << 160
    first |= point.u << 176
    first |= point.v << 193
    first |= int(point.on_edge) << 210
    first |= int(patch.quad) << 211
    first |= int(point.last) << 212
    beats = [first]

    # Pair the remaining attributes, odd low and even high
    for beat in range(1, 1 + patch.attributes // 2):
        low = pack_vec4(point.attributes[2 * beat - 1])
        high = 0
        if 2 * beat < patch.attributes:
            high = pack_vec4(point.attributes[2 * beat])
        beats.append(low | (high << 128))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kura-TES reference model")
    parser.add_argument("--num-fma", type=int, default=None, choices=(1, 2, 3))
    parser.add_argument("input", help="input beats, one 256-bit hex word a line")
    parser.add_argument("output", help="expected output beats")
    arguments = parser.parse_args(argv)

    # Run the stream through the model
    beats = read_hex(arguments.input)
    print("model: {} input beats, NUM_FMA {}".format(len(beats), arguments.num_fma))
    model = KuraTesModel(arguments.num_fma)
    output = model.run(beats)
    write_hex(arguments.output, output, title="generated by model/kura_tes_model.py")
    print("model: {} output beats written to {}".format(len(output), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
