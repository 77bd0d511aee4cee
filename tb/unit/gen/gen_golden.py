#!/usr/bin/env python3
# Factor processor and domain generator golden

import argparse
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

MODE_INTEGER = 0
MODE_POW2 = 1
MODE_FRAC_ODD = 2
MODE_FRAC_EVEN = 3
MODE_NAMES = ["integer", "pow2", "frac_odd", "frac_even"]

ONE = 65536
HALF = 32768

# Range of each mode in F8
RANGES = {
    MODE_INTEGER: (256, 16384),
    MODE_POW2: (256, 16384),
    MODE_FRAC_ODD: (256, 16128),
    MODE_FRAC_EVEN: (512, 16384),
}

# Special FP32 encodings
NAN = 0x7FC00000
NAN_NEGATIVE = 0xFFC00001
INFINITY = 0x7F800000
INFINITY_NEGATIVE = 0xFF800000
ZERO = 0x00000000
ZERO_NEGATIVE = 0x80000000
DENORMAL = 0x00000123


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def quantize(bits, mode):
    lowest, highest = RANGES[mode]
    value = value_of(bits)
    if math.isnan(value) or value <= 0:
        return lowest
    if math.isinf(value):
        return highest
    fixed = math.floor(Fraction(value) * 256)
    return min(max(fixed, lowest), highest)


def segment_count(fixed, mode):
    if mode == MODE_INTEGER:
        return -(-fixed // 256)
    if mode == MODE_POW2:
        count = 1
        while 256 * count < fixed:
            count *= 2
        return count
    count = 1 if mode == MODE_FRAC_ODD else 2
    while 256 * count < fixed:
        count += 2
    return count


def process_factor(bits, mode):
    fixed = quantize(bits, mode)
    count = segment_count(fixed, mode)
    divisor = fixed if mode in (MODE_FRAC_ODD, MODE_FRAC_EVEN) else 256 * count
    return count, (1 << 24) // divisor


def positions(count, step):
    half = count // 2
    table = [0] * (count + 1)
    for i in range(half):
        table[i] = i * step
    table[half] = HALF if count % 2 == 0 else HALF - step // 2
    for i in range(half + 1, count + 1):
        table[i] = ONE - table[count - i]
    return table


def edge_point(quad, side, t):
    if quad:
        return [(t, 0), (ONE, t), (ONE - t, ONE), (0, ONE - t)][side]
    return [(ONE - t, t), (0, ONE - t), (t, 0)][side]


def edge_reverse(symmetric, canon_end, side, i, count):
    if symmetric >> side & 1:
        return 1 if 2 * i > count else 0
    return canon_end >> side & 1


def patch_points(header, params):
    counts = params["count"]
    steps = params["step"]
    quad = header["quad"]
    points = []

    # Outer edges
    for side in range(4 if quad else 3):
        count = counts[side]
        table = positions(count, steps[side])
        for i in range(count):
            position_reverse = edge_reverse(header["position_symmetric"], header["position_canon_end"],
                                            side, i, count)
            reverse = edge_reverse(header["symmetric"], header["canon_end"], side, i, count)
            u, v = edge_point(quad, side, table[i])
            points.append(dict(u=u, v=v, on_edge=1, edge_id=side, position_reverse=position_reverse,
                               reverse=reverse))

    # Inner points
    if quad:
        table_u = positions(counts[4], steps[4])
        table_v = positions(counts[5], steps[5])
        for j in range(1, counts[5]):
            for i in range(1, counts[4]):
                points.append(dict(u=table_u[i], v=table_v[j], on_edge=0, edge_id=0, position_reverse=0,
                                   reverse=0))
    else:
        count = counts[3]
        table = positions(count, steps[3])
        for j in range(1, count - 1):
            for i in range(1, count - j):
                points.append(dict(u=table[i], v=table[j], on_edge=0, edge_id=0, position_reverse=0,
                                   reverse=0))

    # Patch fields, index and last
    for index, point in enumerate(points):
        point.update(
            base=header["base"],
            attr_last=header["attr_last"],
            quad=quad,
            patch_id=header["patch_id"],
            point_index=index,
            last=1 if index == len(points) - 1 else 0,
        )
    return points


def process_header(header):
    results = [process_factor(bits, header["mode"]) for bits in header["factor"]]
    return dict(
        count=[count for count, _ in results],
        step=[step for _, step in results],
        position_symmetric=header["position_symmetric"],
        position_canon_end=header["position_canon_end"],
        symmetric=header["symmetric"],
        canon_end=header["canon_end"],
        base=header["base"],
        attr_last=header["attr_last"],
        quad=header["quad"],
        patch_id=header["patch_id"],
    )


def pack(fields):
    value = 0
    for width, field in fields:
        assert 0 <= field < (1 << width)
        value = (value << width) | field
    return value


def pack_header(header):
    fields = [(2, 0), (4, header["position_symmetric"]), (4, header["position_canon_end"]),
              (4, header["symmetric"]), (4, header["canon_end"]), (8, header["base"]),
              (3, header["attr_last"]), (1, header["quad"]), (2, header["mode"]),
              (32, header["patch_id"])]
    fields += [(32, bits) for bits in reversed(header["factor"])]
    return pack(fields)


def pack_params(params, quad):
    # Factors 4 and 5 of a triangle are not checked
    mask = 0x3F if quad else 0x0F
    fields = [(7, params["count"][k]) for k in reversed(range(6))]
    fields += [(17, params["step"][k]) for k in reversed(range(6))]
    fields += [(4, params["position_symmetric"]), (4, params["position_canon_end"]),
               (4, params["symmetric"]), (4, params["canon_end"]), (8, params["base"]),
               (3, params["attr_last"]), (1, params["quad"]), (32, params["patch_id"])]
    return pack(fields), mask


def pack_point(point):
    fields = [(17, point["u"]), (17, point["v"]), (8, point["base"]), (3, point["attr_last"]),
              (1, point["quad"]), (1, point["on_edge"]), (2, point["edge_id"]),
              (1, point["position_reverse"]), (1, point["reverse"]), (32, point["patch_id"]),
              (16, point["point_index"]), (1, point["last"])]
    return pack(fields)


def factor_pool(rng):
    # Integers, fractions, specials and big values
    pool = [bits_of(float(k)) for k in range(1, 65)]
    pool += [bits_of(k + 0.5) for k in range(0, 66)]
    pool += [bits_of(x) for x in (0.25, 0.999, 1.0001, 1.00390625, 1.0039, 1.9999, 2.0001, 2.00390625,
                                  2.5, 3.0, 3.0039, 62.99, 63.0, 63.001, 63.00390625, 63.5, 63.99,
                                  64.0, 64.0001, 64.5, 65.0, 100.0, 127.99, 128.0, 1e6, 1e30, 3e38)]
    pool += [NAN, NAN_NEGATIVE, INFINITY, INFINITY_NEGATIVE, ZERO, ZERO_NEGATIVE, DENORMAL,
             bits_of(-1.0), bits_of(-64.0), bits_of(1e-30)]
    pool += [bits_of(rng.uniform(1.0, 64.0)) for _ in range(40)]
    pool += [rng.getrandbits(32) for _ in range(20)]
    return pool


def make_header(rng, position_rng, mode, quad, factors, patch_id):
    # Draw the position order from its own generator, so the other fields keep their values
    return dict(mode=mode, quad=quad, factor=factors, patch_id=patch_id,
                symmetric=rng.getrandbits(4), canon_end=rng.getrandbits(4),
                position_symmetric=position_rng.getrandbits(4),
                position_canon_end=position_rng.getrandbits(4),
                base=rng.getrandbits(8), attr_last=rng.getrandbits(3))


def small_factor(rng, pool):
    # Keep most random patches small so the run stays short
    if rng.random() < 0.85:
        return bits_of(rng.uniform(0.5, 12.0))
    return rng.choice(pool)


def build_cases(rng, position_rng, random_patches):
    pool = factor_pool(rng)
    headers = []
    patch_id = 0x1000

    # Uniform integer factors 1 to 64 in every mode and domain
    for mode in range(4):
        for quad in (0, 1):
            for k in list(range(1, 17)) + [31, 32, 63, 64]:
                factors = [bits_of(float(k))] * 6
                headers.append(make_header(rng, position_rng, mode, quad, factors, patch_id))
                patch_id += 1

    # Every pool value on every factor position, with small neighbours
    for mode in range(4):
        for quad in (0, 1):
            for bits in pool:
                factors = [small_factor(rng, pool) for _ in range(6)]
                factors[rng.randrange(6)] = bits
                headers.append(make_header(rng, position_rng, mode, quad, factors, patch_id))
                patch_id += 1

    # Patches with fewer than four points
    for mode in range(4):
        for quad in (0, 1):
            headers.append(make_header(rng, position_rng, mode, quad, [bits_of(1.0)] * 6, patch_id))
            patch_id += 1
            headers.append(make_header(rng, position_rng, mode, quad,
                                       [NAN, ZERO, ZERO_NEGATIVE, bits_of(-3.0), NAN, ZERO], patch_id))
            patch_id += 1

    # Random patches
    for _ in range(random_patches):
        mode = rng.randrange(4)
        quad = rng.randrange(2)
        factors = [small_factor(rng, pool) for _ in range(6)]
        headers.append(make_header(rng, position_rng, mode, quad, factors, patch_id))
        patch_id += 1

    return headers


def build_sweep(rng, position_rng):
    # Every F8 step of the widest range and the float just below it, on the inner u factor of a
    # quad whose other factors are 1, so each patch has only its four corners
    headers = []
    patch_id = 0x100000
    one = bits_of(1.0)
    for mode in range(4):
        for fixed in range(256, 16385):
            exact = bits_of(fixed / 256)
            for bits in (exact, exact - 1):
                headers.append(make_header(rng, position_rng, mode, 1, [one] * 4 + [bits, one], patch_id))
                patch_id += 1
    return headers


def self_check():
    # Check counts at factor 8 and 1 and the step range
    header = dict(mode=MODE_INTEGER, quad=1, symmetric=0, canon_end=0, position_symmetric=0,
                  position_canon_end=0, base=0, attr_last=0, patch_id=0)
    params = process_header(dict(header, factor=[bits_of(8.0)] * 6))
    points = patch_points(header, params)
    assert sum(p["on_edge"] for p in points) == 32 and len(points) == 81
    header["quad"] = 0
    params = process_header(dict(header, factor=[bits_of(1.0)] * 6))
    assert len(patch_points(header, params)) == 3
    assert positions(1, 65536) == [0, 65536]
    for mode in range(4):
        for bits in (ZERO, NAN, bits_of(1e30), INFINITY):
            _, step = process_factor(bits, mode)
            assert 1024 <= step <= 65536

    # Check that an edge takes its position order from the position fields alone
    header = dict(header, quad=1, symmetric=0b0001, canon_end=0b0000, position_symmetric=0b0000,
                  position_canon_end=0b0001)
    params = process_header(dict(header, factor=[bits_of(8.0)] * 6))
    edge = [p for p in patch_points(header, params) if p["on_edge"] and p["edge_id"] == 0]
    assert [p["reverse"] for p in edge] == [0, 0, 0, 0, 0, 1, 1, 1]
    assert [p["position_reverse"] for p in edge] == [1] * 8


def cross_check(headers):
    # Compare every point with the reference model's generator
    sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
    from model import kura_tes_model as model

    differences = 0
    for number, header in enumerate(headers):
        patch = model.Patch(serial=number, patch_id=header["patch_id"], factors=header["factor"],
                            mode=header["mode"], quad=bool(header["quad"]), attributes=header["attr_last"] + 1,
                            canon_end=[bool(header["canon_end"] >> k & 1) for k in range(4)],
                            symmetric=[bool(header["symmetric"] >> k & 1) for k in range(4)],
                            position_canon_end=[bool(header["position_canon_end"] >> k & 1) for k in range(4)],
                            position_symmetric=[bool(header["position_symmetric"] >> k & 1) for k in range(4)])
        theirs = [(p.u, p.v, int(p.on_edge), p.edge_id, int(p.position_reverse), int(p.reverse), p.index,
                   int(p.last)) for p in model.generate_points(patch)]
        ours = [(p["u"], p["v"], p["on_edge"], p["edge_id"], p["position_reverse"], p["reverse"],
                 p["point_index"], p["last"]) for p in patch_points(header, process_header(header))]
        params = process_header(header)
        for k, bits in enumerate(header["factor"]):
            fixed = model.factor_fixed(bits, header["mode"])
            count = model.segment_count(fixed, header["mode"])
            theirs.append((count, model.step_length(fixed, count, header["mode"])))
            ours.append((params["count"][k], params["step"][k]))
        if theirs != ours:
            differences += 1
            if differences <= 5:
                print(f"golden: patch {number} differs from the model")
    print(f"golden: model cross-check over {len(headers)} patches, {differences} differ")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write stimulus and expected results for the generator test")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-patches", type=int, default=400)
    parser.add_argument("--model", action="store_true", help="also compare with the reference model")
    parser.add_argument("--sweep", action="store_true", help="sweep every F8 value instead")
    args = parser.parse_args()

    # Check the golden on known figures
    self_check()
    print("golden: known figures match")

    # Build the patches
    rng = random.Random(args.seed)
    position_rng = random.Random(f"{args.seed} position")
    if args.sweep:
        headers = build_sweep(rng, position_rng)
    else:
        headers = build_cases(rng, position_rng, args.random_patches)
    print(f"golden: {len(headers)} patches, seed {args.seed}")
    if args.model and cross_check(headers):
        return 1

    # Write headers, parameters and points
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    with open(out / "headers.hex", "w") as header_file, \
            open(out / "params.hex", "w") as params_file, \
            open(out / "points.hex", "w") as points_file:
        for number, header in enumerate(headers):
            params = process_header(header)
            points = patch_points(header, params)
            header_file.write(f"{pack_header(header):064x}\n")
            packed, mask = pack_params(params, header["quad"])
            params_file.write(f"{packed:051x} {mask:02x}\n")
            for point in points:
                points_file.write(f"{pack_point(point):025x}\n")
            total += len(points)
            if (number + 1) % 20000 == 0:
                print(f"golden: {number + 1} patches written, {total} points")
    print(f"golden: {len(headers)} patches, {total} points in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
