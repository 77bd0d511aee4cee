#!/usr/bin/env python3
"""Lane testbench vectors: fill beats, point commands and expected half-beats."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import fp32
from model.kura_tes_model import (
    ONE,
    QUAD_EDGES,
    TRIANGLE_EDGES,
    accumulate,
    quad_edge_point,
    quad_weights,
    triangle_edge_point,
    triangle_weights,
    unit_orders,
)
from model.stream import control_point_beats, pack_vec4

LANE_ID = 2
PHASE_FUNCTION = 0
PHASE_INNER = 1
PHASE_EDGE = 2


class LanePatch:
    def __init__(self, patch_id, quad, attributes, base, control_points):
        self.patch_id = patch_id
        self.quad = quad
        self.attributes = attributes
        self.base = base
        self.control_points = control_points
        self.last_beat = 0


def random_component(rng):
    # Draw moderate values with both signs and a few exact zeros
    if rng.random() < 0.05:
        return 0
    return fp32.from_fraction(rng.randint(-(1 << 20), 1 << 20), 1 << rng.randint(8, 24))


def make_patch(rng, patch_id, quad, attributes, base, poison=False):
    count = 16 if quad else 10
    control_points = []
    for _ in range(attributes):
        control_points.append([tuple(random_component(rng) for _ in range(4)) for _ in range(count)])

    # Put an infinity and a NaN off every edge and on the corner that ends edge 0
    if poison:
        control_points[0][5] = (fp32.POSITIVE_INFINITY, 0x7FC00001, 0, 0)
        control_points[0][3] = (fp32.POSITIVE_INFINITY, 0x7FC00001, fp32.SIGN_BIT, 0x3F800000)

        # Give corner 0 a negative zero, which its corner point must return as +0
        x, y, _, w = control_points[0][0]
        control_points[0][0] = (x, y, fp32.SIGN_BIT, w)
    return LanePatch(patch_id, quad, attributes, base, control_points)


def fill_beats(patch):
    beats = []
    groups = 8 if patch.quad else 5
    for attribute in range(patch.attributes):
        for pair, data in enumerate(control_point_beats(patch.control_points[attribute])):
            beats.append(((patch.base + attribute * groups + pair) % 256, data))
    return beats


def evaluate(patch, u, v, on_edge, edge_id, position_reverse, reverse, num_fma):
    weights = quad_weights(u, v) if patch.quad else triangle_weights(u, v)
    result = []
    for index, attribute in enumerate(patch.control_points):
        # Sum an edge's position from its own end, later attributes from the end of all of them
        if on_edge:
            order = list((QUAD_EDGES if patch.quad else TRIANGLE_EDGES)[edge_id])
            if (position_reverse if index == 0 else reverse):
                order.reverse()
            orders = [order] + [[] for _ in range(num_fma - 1)]
        else:
            orders = unit_orders(len(weights), num_fma)
        vec = []
        for component in range(4):
            vec.append(accumulate(weights, [cp[component] for cp in attribute], orders))
        result.append(pack_vec4(vec))
    return result


def command_bits(lane, slot, u, v, base, attr_last, quad, on_edge, edge_id, position_reverse, reverse,
                 patch_id, point_index, last):
    fields = (
        (lane, 2), (slot, 8), (u, 17), (v, 17), (base, 8), (attr_last, 3), (quad, 1),
        (on_edge, 1), (edge_id, 2), (position_reverse, 1), (reverse, 1), (patch_id, 32),
        (point_index, 16), (last, 1),
    )
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


class Stream:
    def __init__(self, num_fma):
        self.num_fma = num_fma
        self.fills = []
        self.fill_waits = []
        self.commands = []
        self.expected = []
        self.slot = 0
        self.edge_points = 0
        self.position_apart = 0

    def add_patch(self, patch, after_commands=0):
        beats = fill_beats(patch)
        self.fills.extend(beats)
        self.fill_waits.extend([after_commands] * len(beats))
        patch.last_beat = len(self.fills)

    def add_point(self, patch, phase, u, v, point_index, on_edge=False, edge_id=0,
                  position_reverse=False, reverse=False, last=False, dependency=None):
        if dependency is None:
            dependency = patch.last_beat
        bits = command_bits(LANE_ID, self.slot, u, v, patch.base, patch.attributes - 1,
                            int(patch.quad), int(on_edge), edge_id, int(position_reverse), int(reverse),
                            patch.patch_id, point_index, int(last))
        self.commands.append((dependency, phase, bits))
        if on_edge:
            self.edge_points += 1
            self.position_apart += int(position_reverse != reverse)

        # Expect the header half, then each attribute, then a zero half for even A
        header = patch.patch_id | (point_index << 32) | (u << 48) | (v << 65)
        header |= (int(on_edge) << 82) | (int(patch.quad) << 83) | (int(last) << 84)
        self.expected.append((self.slot, 1, header))
        values = evaluate(patch, u, v, on_edge, edge_id, position_reverse, reverse, self.num_fma)
        for attribute, value in enumerate(values):
            beat = (attribute + 1) // 2
            high = int(attribute != 0 and attribute % 2 == 0)
            self.expected.append(((self.slot + beat) % 256, high, value))
        if patch.attributes % 2 == 0:
            self.expected.append(((self.slot + patch.attributes // 2) % 256, 1, 0))
        self.slot = (self.slot + 1 + patch.attributes // 2) % 256

    def add_foreign(self, rng, phase):
        # A command for another lane, which this lane passes on and ignores
        lane = rng.choice([lane for lane in range(4) if lane != LANE_ID])
        bits = command_bits(lane, rng.randrange(256), rng.randrange(ONE + 1), 0, 0, 0, 1, 0, 0,
                            0, 0, rng.getrandbits(32), 0, 0)
        self.commands.append((0, phase, bits))


def edge_position(patch, edge_id, t):
    return quad_edge_point(edge_id, t) if patch.quad else triangle_edge_point(edge_id, t)


def inner_position(rng, patch):
    if patch.quad:
        return rng.randint(1, ONE - 1), rng.randint(1, ONE - 1)
    u = rng.randint(1, ONE - 2)
    v = rng.randint(1, ONE - 1 - u)
    return u, v


def build(num_fma, seed):
    rng = random.Random(seed)
    stream = Stream(num_fma)

    # Draw the position order from its own generator, so the rest of the stream keeps its values
    position_rng = random.Random(f"{seed} position")

    # Functional patches, the first starting near the end of storage so that groups wrap
    specs = [(True, 1, False), (False, 3, False), (True, 3, True), (False, 1, True), (True, 2, False)]
    base = 240
    patches = []
    for number, (quad, attributes, poison) in enumerate(specs):
        patch = make_patch(rng, 0x1000 + number, quad, attributes, base, poison)
        base = (base + attributes * (8 if quad else 5)) % 256
        patches.append(patch)
    inner_patch = make_patch(rng, 0x2000, True, 1, base)
    base = (base + 8) % 256
    edge_patch = make_patch(rng, 0x3000, True, 1, base)

    # Functional points: every edge from both ends at corners and inside, and inner points.
    # Each patch's beats wait for the previous patch's commands, so they reach the lane while it
    # gathers and the first point can arrive with the last beat.
    steps = [0, ONE // 8, ONE // 3, ONE // 2, ONE - 4096]
    for patch in patches:
        stream.add_patch(patch, len(stream.commands))
        index = 0
        edges = 4 if patch.quad else 3
        for edge_id in range(edges):
            for t in rng.sample(steps, 3) + [0]:
                u, v = edge_position(patch, edge_id, t)
                reverse = rng.random() < 0.5
                position_reverse = position_rng.random() < 0.5
                stream.add_point(patch, PHASE_FUNCTION, u, v, index, True, edge_id, position_reverse,
                                 reverse)
                index += 1
                if rng.random() < 0.3:
                    stream.add_foreign(rng, PHASE_FUNCTION)
        for _ in range(6):
            u, v = inner_position(rng, patch)
            stream.add_point(patch, PHASE_FUNCTION, u, v, index)
            index += 1
        u, v = inner_position(rng, patch)
        stream.add_point(patch, PHASE_FUNCTION, u, v, index, last=True)

    # Back-to-back inner quad points with one attribute
    stream.add_patch(inner_patch, len(stream.commands))
    stream.add_patch(edge_patch, len(stream.commands))
    for index in range(24):
        u, v = inner_position(rng, inner_patch)
        stream.add_point(inner_patch, PHASE_INNER, u, v, index, last=(index == 23))

    # Back-to-back edge points
    for index in range(24):
        edge_id = index % 4
        u, v = edge_position(edge_patch, edge_id, rng.randint(0, ONE - 1))
        stream.add_point(edge_patch, PHASE_EDGE, u, v, index, True, edge_id, index % 2 == 0,
                         index % 3 == 0, last=(index == 23))
    return stream


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// generated by tb/unit/lane/lane_vectors.py\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-fma", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    print(f"lane vectors: NUM_FMA {args.num_fma}, seed {args.seed}")
    stream = build(args.num_fma, args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)
    write_lines(args.folder / "fill.hex", [f"{wait:04x}{group:02x}{data:064x}"
                                           for wait, (group, data) in zip(stream.fill_waits, stream.fills)])
    write_lines(args.folder / "command.hex",
                [f"{dependency:04x}{phase:02x}{bits:028x}" for dependency, phase, bits in stream.commands])
    write_lines(args.folder / "expected.hex",
                [f"{high:01x}{slot:02x}{data:032x}" for slot, high, data in stream.expected])
    write_lines(args.folder / "count.hex",
                [f"{len(stream.fills):08x}", f"{len(stream.commands):08x}", f"{len(stream.expected):08x}"])
    print(f"lane vectors: {len(stream.fills)} fill beats, {len(stream.commands)} commands, "
          f"{len(stream.expected)} half-beats")
    print(f"lane vectors: {stream.edge_points} edge points, {stream.position_apart} with the position "
          f"summed in the other order")
    if stream.position_apart == 0:
        sys.exit("lane vectors: no edge point orders its position apart from the later attributes")


if __name__ == "__main__":
    main()
