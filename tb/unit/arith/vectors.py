# Lane arithmetic test vectors

"""Writes the vector files that the lane arithmetic testbenches read."""

import random

import fp32_golden as golden

RANDOM_PAIRS = 200000


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_fraction(rng):
    # Favour the patterns that stress rounding and carries
    choice = rng.random()
    if choice < 0.1:
        return 0x7FFFFF
    if choice < 0.2:
        return 0
    if choice < 0.3:
        return 1 << rng.randrange(23)
    if choice < 0.4:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    return rng.getrandbits(23)


def random_value(rng, exponent_low=1, exponent_high=254):
    return pack(rng.getrandbits(1), rng.randint(exponent_low, exponent_high), random_fraction(rng))


def special_value(rng):
    sign = rng.getrandbits(1)
    return rng.choice([
        pack(sign, 0, 0),
        pack(sign, 0, rng.getrandbits(23) | 1),
        pack(sign, 255, 0),
        pack(sign, 255, rng.getrandbits(23) | 1),
        pack(sign, 255, 0x400000),
        pack(sign, 1, 0),
        pack(sign, 254, 0x7FFFFF),
    ])


def mul_pair(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.getrandbits(32), rng.getrandbits(32)
    if choice < 0.12:
        return special_value(rng), random_value(rng)
    if choice < 0.30:
        # Exponent sums near the flush boundary
        a = random_value(rng)
        exponent_b = min(max(127 - (a >> 23 & 0xFF) + rng.randint(-2, 3), 1), 254)
        return a, pack(rng.getrandbits(1), exponent_b, random_fraction(rng))
    if choice < 0.45:
        # Exponent sums near overflow
        a = random_value(rng, 127, 254)
        exponent_b = min(max(254 + 127 - (a >> 23 & 0xFF) + rng.randint(-2, 2), 1), 254)
        return a, pack(rng.getrandbits(1), exponent_b, random_fraction(rng))
    if choice < 0.60:
        # Ties from a short multiplier
        short = rng.choice([0x400000, 0x200000, 0x600000, 0x100000, 0x000001, 0x000003])
        return random_value(rng, 64, 190), pack(rng.getrandbits(1), rng.randint(64, 190), short)
    return random_value(rng, 1, 254), random_value(rng, 1, 254)


def add_pair(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.getrandbits(32), rng.getrandbits(32)
    if choice < 0.12:
        return special_value(rng), rng.choice([special_value(rng), random_value(rng)])
    a = random_value(rng)
    exponent_a = a >> 23 & 0xFF
    if choice < 0.35:
        # Near cancellation
        step = rng.randint(-40, 40)
        b = (a ^ 0x80000000) + step
        if (b >> 23 & 0xFF) in (0, 255):
            b = a ^ 0x80000000
        return a, b & 0xFFFFFFFF
    if choice < 0.75:
        # Close exponents, either sign
        exponent_b = min(max(exponent_a - rng.randint(0, 28), 1), 254)
        b = pack(rng.getrandbits(1), exponent_b, random_fraction(rng))
        return (a, b) if rng.getrandbits(1) else (b, a)
    if choice < 0.85:
        # Results near the flush boundary
        a = random_value(rng, 1, 4)
        b = random_value(rng, 1, 4)
        return a, b
    if choice < 0.92:
        # Results near overflow
        a = pack(rng.getrandbits(1), rng.randint(250, 254), random_fraction(rng))
        b = pack(a >> 31, rng.randint(220, 254), random_fraction(rng))
        return a, b
    return a, random_value(rng)


MUL_CORNERS = [
    (0x3F800000, 0x3F800000),
    (0x3F800001, 0x3FC00000),
    (0x3F800003, 0x3FC00000),
    (0x3FFFFFFF, 0x3F800001),
    (0x3FFFFFFF, 0x3FFFFFFF),
    (0x7F7FFFFF, 0x3F800001),
    (0x7F7FFFFF, 0x40000000),
    (0x7F7FFFFF, 0x3F7FFFFF),
    (0x7F000000, 0x40000000),
    (0x7E800000, 0x40000000),
    (0x00800000, 0x3F800000),
    (0x00800000, 0x3F7FFFFF),
    (0x00800001, 0x3F7FFFFE),
    (0x00800001, 0x3F7FFFFF),
    (0x00FFFFFF, 0x3F000000),
    (0x00FFFFFF, 0x3F000001),
    (0x01000000, 0x3F000000),
    (0x80800000, 0x3F000000),
    (0x1F800000, 0x1F800000),
    (0x20000000, 0x1F800000),
    (0x7FC00000, 0x3F800000),
    (0x7F800001, 0x00000000),
    (0xFFC12345, 0x7F800000),
    (0x7F800000, 0x00000000),
    (0x7F800000, 0x80000000),
    (0x7F800000, 0x00000001),
    (0xFF800000, 0x807FFFFF),
    (0x7F800000, 0x7F800000),
    (0xFF800000, 0x40000000),
    (0x00000000, 0xC0400000),
    (0x80000000, 0xC0400000),
    (0x00000001, 0x7F7FFFFF),
    (0x807FFFFF, 0x40000000),
    (0x3F800000, 0x00000000),
]

ADD_CORNERS = [
    (0x00000000, 0x00000000),
    (0x80000000, 0x80000000),
    (0x80000000, 0x00000000),
    (0x00000000, 0x80000000),
    (0x80000001, 0x80000000),
    (0x807FFFFF, 0x80000003),
    (0x007FFFFF, 0x807FFFFF),
    (0x3F800000, 0xBF800000),
    (0xBF800000, 0x3F800000),
    (0x3F800000, 0xBF7FFFFF),
    (0x3F800000, 0x33800000),
    (0x3F800001, 0x33800000),
    (0x3F800000, 0x33800001),
    (0x3FFFFFFF, 0x34000000),
    (0x3FFFFFFF, 0x33800000),
    (0x3FFFFFFF, 0x337FFFFF),
    (0x7F7FFFFF, 0x73000000),
    (0x7F7FFFFF, 0x72FFFFFF),
    (0x7F7FFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xFF7FFFFF),
    (0x00800001, 0x80800000),
    (0x80800001, 0x00800000),
    (0x00C00000, 0x80800000),
    (0x00800000, 0x00800000),
    (0x00800000, 0x80000001),
    (0x01000000, 0x80FFFFFF),
    (0x7F800000, 0xFF800000),
    (0xFF800000, 0x7F800000),
    (0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000),
    (0x7F800000, 0x7F800001),
    (0x7FC00000, 0xFF800000),
    (0x4B800000, 0x3F800000),
    (0x4B800001, 0xBF800000),
    (0x4B7FFFFF, 0x3F000000),
    (0x4B000001, 0xBF000000),
    (0x3F800000, 0x00000001),
    (0x80000000, 0x3F800000),
]


def write_pairs(path, operation, pairs):
    with open(path, "w") as handle:
        for a, b in pairs:
            handle.write(f"{a:08x} {b:08x} {operation(a, b):08x}\n")


def operator_vectors(directory, seed):
    rng = random.Random(seed)
    mul_pairs = list(MUL_CORNERS) + [(b, a) for a, b in MUL_CORNERS]
    mul_pairs += [mul_pair(rng) for _ in range(RANDOM_PAIRS)]
    write_pairs(f"{directory}/mul.vec", golden.fp_mul, mul_pairs)
    add_pairs = list(ADD_CORNERS) + [(b, a) for a, b in ADD_CORNERS]
    add_pairs += [add_pair(rng) for _ in range(RANDOM_PAIRS)]
    write_pairs(f"{directory}/add.vec", golden.fp_add, add_pairs)
    return len(mul_pairs), len(add_pairs)


def weight_value(rng):
    # Bernstein weights lie in [0, 1]; a few exact small values give exact sums
    choice = rng.random()
    if choice < 0.2:
        return pack(0, rng.randint(110, 126), rng.getrandbits(23))
    if choice < 0.3:
        return rng.choice([0x3F800000, 0x3F000000, 0x3E800000, 0x3D800000])
    return pack(0, rng.randint(96, 126), rng.getrandbits(23))


def operand_value(rng, tiny):
    choice = rng.random()
    if tiny:
        # Sums that cancel close to 2^-126 and flush, sometimes to -0
        return pack(rng.getrandbits(1), rng.randint(1, 6), rng.getrandbits(23))
    if choice < 0.02:
        return special_value(rng)
    if choice < 0.2:
        return pack(rng.getrandbits(1), rng.randint(120, 135), rng.choice([0, 0x400000, 0x7FFFFF]))
    return pack(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(23))


def fma_vectors(directory, seed, points=400):
    """Cycle lines: valid first last skip weight operand; expected sums in order."""
    rng = random.Random(seed)
    cycles = []
    expected = []
    for _ in range(points):
        terms = rng.choice([16, 16, 16, 4, 10, 1, 3])
        tiny = rng.random() < 0.2
        weights = []
        for _ in range(terms):
            skip = rng.random() < 0.25
            weights.append(None if skip else weight_value(rng))
        if tiny:
            weights = [None if w is None else rng.choice([0x3F800000, 0x3F000000, 0x3F400000]) for w in weights]
        operands = [[operand_value(rng, tiny) for _ in range(4)] for _ in range(terms)]
        if rng.random() < 0.15 and terms >= 3:
            # Cancel the first two terms to a flushed -0, then skip or add zeros
            weights = [0x3F800000, 0x3F800000] + [None if rng.random() < 0.7 else 0x3F800000
                                                   for _ in range(terms - 2)]
            for component in range(4):
                first = pack(0, rng.randint(1, 3), rng.getrandbits(23) & 0x3FFFFF)
                operands[0][component] = first
                operands[1][component] = (first + rng.randint(1, 5)) | 0x80000000
                for term in range(2, terms):
                    operands[term][component] = rng.choice([0x80000000, 0x00000000, 0x80000001])
        sums = []
        for component in range(4):
            sequence = []
            for term in range(terms):
                if weights[term] is None:
                    sequence.append(None)
                else:
                    sequence.append((weights[term], operands[term][component]))
            sums.append(golden.accumulate(sequence))
        expected.extend(sums)
        for term in range(terms):
            for component in range(4):
                skip = weights[term] is None
                if skip and rng.random() < 0.5:
                    weight = 0
                elif skip:
                    weight = rng.getrandbits(32)
                else:
                    weight = weights[term]
                cycles.append((1, int(term == 0), int(term == terms - 1), int(skip),
                               weight, operands[term][component]))
            # Stall in whole rotations now and then
            if rng.random() < 0.1:
                for _ in range(4 * rng.randint(1, 3)):
                    cycles.append((0, rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1),
                                   rng.getrandbits(32), rng.getrandbits(32)))
    with open(f"{directory}/fma.vec", "w") as handle:
        for valid, first, last, skip, weight, operand in cycles:
            handle.write(f"{valid} {first} {last} {skip} {weight:08x} {operand:08x}\n")
    with open(f"{directory}/fma.exp", "w") as handle:
        for value in expected:
            handle.write(f"{value:08x}\n")
    return len(cycles), len(expected)


def sum_value(rng):
    choice = rng.random()
    if choice < 0.05:
        return special_value(rng)
    if choice < 0.1:
        return rng.choice([0, 0x80000000])
    if choice < 0.2:
        return pack(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
    return pack(rng.getrandbits(1), rng.randint(110, 140), random_fraction(rng))


def combine_vectors(directory, seed, units, components=4000):
    """Cycle lines: valid and sum of each unit, unit u delayed by u cycles when units = 3."""
    rng = random.Random(seed + units)
    lanes = []
    expected = []
    for _ in range(components // 4):
        for _ in range(4):
            sums = [sum_value(rng) for _ in range(units)]
            lanes.append(sums)
            expected.append(golden.combine(sums))
        if rng.random() < 0.3:
            for _ in range(rng.randint(1, 5)):
                lanes.append(None)
    skew = units - 1 if units == 3 else 0
    rows = []
    for cycle in range(len(lanes) + skew):
        row = []
        for unit in range(units):
            offset = unit if units == 3 else 0
            index = cycle - offset
            if 0 <= index < len(lanes) and lanes[index] is not None:
                row.append((1, lanes[index][unit]))
            else:
                row.append((0, rng.getrandbits(32)))
        rows.append(row)
    with open(f"{directory}/combine{units}.vec", "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{valid} {value:08x}" for valid, value in row) + "\n")
    with open(f"{directory}/combine{units}.exp", "w") as handle:
        for value in expected:
            handle.write(f"{value:08x}\n")
    return len(rows), len(expected)
