# Kura-TES stimulus helpers

from model import fp32
from model.kura_tes_model import QUAD_EDGES, TRIANGLE_EDGES, factor_steps
from model.stream import MODE_INTEGER, config_beat, control_point_beats, header_beat

FLOAT_ONE = 0x3F800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
PAYLOAD_NAN = 0x7FA5A5A5
DENORMAL = 0x00012345


def factor_value(numerator, denominator=1):
    return fp32.from_fraction(numerator, denominator)


def random_float(rng, low_exponent=120, high_exponent=134):
    """Draw a normal FP32 pattern of random sign between 2^-7 and 2^8."""
    sign = rng.getrandbits(1)
    exponent = rng.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_vec4(rng):
    return tuple(random_float(rng) for _ in range(4))


def random_control_points(rng, quad, attributes):
    per_attribute = 16 if quad else 10
    return [[random_vec4(rng) for _ in range(per_attribute)] for _ in range(attributes)]


def edges_of(quad):
    return QUAD_EDGES if quad else TRIANGLE_EDGES


def patch_beats(patch_id, quad, factors, control_points, header_quad=None, reserved=0):
    """Build a header and its control-point beats."""
    if header_quad is None:
        header_quad = quad
    beats = [header_beat(factors, patch_id, header_quad, reserved)]
    for attribute in control_points:
        beats.extend(control_point_beats(attribute))
    return beats


def share_edge(source_points, source_quad, source_edge, target_points, target_quad, target_edge,
               same_direction):
    """Copy the source edge's control points onto the target edge, every attribute."""
    source_indices = edges_of(source_quad)[source_edge]
    target_indices = edges_of(target_quad)[target_edge]
    for source, target in zip(source_points, target_points):
        values = [source[index] for index in source_indices]
        if not same_direction:
            values.reverse()
        for index, value in zip(target_indices, values):
            target[index] = value


def edge_point_index(quad, factors, mode, edge, step):
    """Return the generator index of step 0 to n of one edge; step n is the next corner."""
    edges = 4 if quad else 3
    counts = [len(factor_steps(factors[e], mode)) - 1 for e in range(edges)]
    if step == counts[edge]:
        edge = (edge + 1) % edges
        step = 0
    return sum(counts[:edge]) + step


def point_count(quad, factors, mode):
    """Count the points that the generator emits for one patch."""
    edges = 4 if quad else 3
    total = sum(len(factor_steps(factors[e], mode)) - 1 for e in range(edges))
    if quad:
        inner_u = len(factor_steps(factors[4], mode)) - 1
        inner_v = len(factor_steps(factors[5], mode)) - 1
        return total + (inner_u - 1) * (inner_v - 1)
    inner = len(factor_steps(factors[3], mode)) - 1
    return total + (inner - 1) * (inner - 2) // 2


def edge_matches(quad_x, factors_x, edge_x, quad_y, factors_y, edge_y, mode, same_direction):
    """List (index in X, index in Y) of every point of an edge shared by X and Y."""
    count = len(factor_steps(factors_x[edge_x], mode)) - 1
    matches = []
    for step in range(count + 1):
        other = step if same_direction else count - step
        index_x = edge_point_index(quad_x, factors_x, mode, edge_x, step)
        index_y = edge_point_index(quad_y, factors_y, mode, edge_y, other)
        matches.append((index_x, index_y))
    return matches


class StreamBuilder:
    """Collect beats of one input stream and remember where each patch went."""

    def __init__(self, first_id=1):
        self.beats = []
        self.next_id = first_id

    def config(self, mode, quad, attributes, reserved=0):
        self.beats.append(config_beat(mode, quad, attributes, reserved))

    def patch(self, quad, factors, control_points, header_quad=None, reserved=0):
        patch_id = self.next_id
        self.next_id += 1
        self.beats.extend(patch_beats(patch_id, quad, factors, control_points, header_quad, reserved))
        return patch_id

    def raw(self, beat):
        self.beats.append(beat)


def random_factor(rng, low=1, high=12):
    """Draw a factor, an integer half of the time, else a multiple of 1/256."""
    if rng.random() < 0.5:
        return factor_value(rng.randint(low, high))
    return factor_value(rng.randint(low * 256, high * 256), 256)


def random_factors(rng, low=1, high=12):
    return [random_factor(rng, low, high) for _ in range(6)]


def add_shared_pair(builder, rng, mode, attributes, quad_x, quad_y, edge_x, edge_y, same_direction,
                    factor=None, points_x=None, points_y=None, low=1, high=12):
    """Append patches X and Y that share one outer edge and return their matching points."""
    if points_x is None:
        points_x = random_control_points(rng, quad_x, attributes)
    if points_y is None:
        points_y = random_control_points(rng, quad_y, attributes)
    factors_x = random_factors(rng, low, high)
    factors_y = random_factors(rng, low, high)

    # Give both the same edge factor and control points
    if factor is not None:
        factors_x[edge_x] = factor
    factors_y[edge_y] = factors_x[edge_x]
    share_edge(points_x, quad_x, edge_x, points_y, quad_y, edge_y, same_direction)

    # Send each patch under its own domain's configuration
    builder.config(mode, quad_x, attributes)
    id_x = builder.patch(quad_x, factors_x, points_x)
    builder.config(mode, quad_y, attributes)
    id_y = builder.patch(quad_y, factors_y, points_y)

    matches = edge_matches(quad_x, factors_x, edge_x, quad_y, factors_y, edge_y, mode, same_direction)
    return id_x, id_y, matches


def add_position_pair(builder, rng, attributes_x, attributes_y, start, inner, low_w, high_w):
    """Append quads X and Y whose shared edge reads the same both ways in attribute 0 only.

    X's edge 0 and Y's edge 2 carry start, inner, inner, start in attribute 0, Y's walked the
    other way. In attribute 1 the edge's corners differ in w, smaller at X's start and at Y's
    start, which are opposite corners. Only attribute 0 is shared."""
    points_x = random_control_points(rng, True, attributes_x)
    points_y = random_control_points(rng, True, attributes_y)
    for index, value in zip(QUAD_EDGES[0], (start, inner, inner, start)):
        points_x[0][index] = value
    for index, value in zip(QUAD_EDGES[2][::-1], (start, inner, inner, start)):
        points_y[0][index] = value

    # Make attribute 1 pick opposite corners
    for points, (first, last) in ((points_x, (0, 3)), (points_y, (15, 12))):
        if len(points) > 1:
            points[1][first] = points[1][first][:3] + (low_w,)
            points[1][last] = points[1][last][:3] + (high_w,)

    factors_x = [factor_value(7)] + [factor_value(2)] * 5
    factors_y = [factor_value(2)] * 2 + [factor_value(7)] + [factor_value(2)] * 3
    builder.config(MODE_INTEGER, True, attributes_x)
    id_x = builder.patch(True, factors_x, points_x)
    builder.config(MODE_INTEGER, True, attributes_y)
    id_y = builder.patch(True, factors_y, points_y)

    matches = edge_matches(True, factors_x, 0, True, factors_y, 2, MODE_INTEGER, False)
    return id_x, id_y, matches
