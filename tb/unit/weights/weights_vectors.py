#!/usr/bin/env python3
"""Write lane_weights test points and their expected weights from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import kura_tes_model as model  # noqa: E402

ONE = model.ONE


def expected_weights(u, v, quad):
    if quad:
        weights = model.quad_weights(u, v)
    else:
        weights = model.triangle_weights(u, v)
    return weights + [0] * (16 - len(weights))


def corner_points():
    # Take every pair of edge and near-edge coordinates
    edges = [0, 1, 2, 3, 255, 256, 32767, 32768, 32769, 65533, 65534, 65535, ONE]
    points = []
    for u in edges:
        for v in edges:
            points.append((u, v, True))
            if u + v <= ONE:
                points.append((u, v, False))
        points.append((u, ONE - u, False))
    return points


def random_points(count, generator):
    points = []
    for _ in range(count):
        quad = generator.random() < 0.5
        kind = generator.random()
        if kind < 0.6:
            u = generator.randint(0, ONE)
            v = generator.randint(0, ONE)
        elif kind < 0.8:
            # Keep one coordinate small so that weights span many exponents
            u = generator.randint(0, 64)
            v = generator.randint(0, ONE)
        else:
            u = 1 << generator.randint(0, 16)
            v = generator.randint(0, ONE) >> generator.randint(0, 16)
        if generator.random() < 0.5:
            u, v = v, u
        if not quad and u + v > ONE:
            u, v = ONE - v, ONE - u
            if u + v > ONE:
                v = ONE - u
        points.append((u, v, quad))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000)
    parser.add_argument("out")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    points = corner_points() + random_points(args.random, generator)
    with open(args.out, "w") as handle:
        for u, v, quad in points:
            weights = expected_weights(u, v, quad)
            words = "".join(f"{w:08x}" for w in reversed(weights))
            handle.write(f"{int(quad):x}{u:05x}{v:05x}{words}\n")
    print(f"weights vectors: {len(points)} points written to {args.out}")


if __name__ == "__main__":
    main()
