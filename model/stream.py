# Kura-TES stream beats and hex files

KIND_HEADER = 0b01
KIND_CONFIG = 0b10

MODE_INTEGER = 0
MODE_POW2 = 1
MODE_FRAC_ODD = 2
MODE_FRAC_EVEN = 3
MODES = (MODE_INTEGER, MODE_POW2, MODE_FRAC_ODD, MODE_FRAC_EVEN)
MODE_NAMES = {
    MODE_INTEGER: "integer",
    MODE_POW2: "power of two",
    MODE_FRAC_ODD: "fractional-odd",
    MODE_FRAC_EVEN: "fractional-even",
}

BEAT_MASK = (1 << 256) - 1
WORD_MASK = 0xFFFFFFFF


def beat_kind(beat):
    return beat >> 254


def config_beat(mode, quad, attributes, reserved=0):
    """Build a configuration packet; reserved carries bits the block must ignore."""
    if not 1 <= attributes <= 8:
        raise ValueError("attribute count must be 1 to 8")
    reserved_mask = (((1 << 247) - 1) << 7) | (1 << 3)
    beat = KIND_CONFIG << 254
    beat |= reserved & reserved_mask
    beat |= (attributes - 1) << 4
    beat |= (1 if quad else 0) << 2
    beat |= mode
    return beat


def header_beat(factors, patch_id, quad, reserved=0):
    """Build a patch header from six FP32 factor patterns."""
    if len(factors) != 6:
        raise ValueError("a header carries six factors")
    reserved_mask = ((1 << 29) - 1) << 224
    beat = KIND_HEADER << 254
    beat |= (1 if quad else 0) << 253
    beat |= reserved & reserved_mask
    beat |= (patch_id & WORD_MASK) << 192
    for k, factor in enumerate(factors):
        beat |= (factor & WORD_MASK) << (32 * k)
    return beat


def pack_vec4(vec):
    x, y, z, w = vec
    return x | (y << 32) | (z << 64) | (w << 96)


def unpack_vec4(value):
    return tuple((value >> (32 * c)) & WORD_MASK for c in range(4))


def control_point_beats(points):
    """Pack a patch's control points, attribute by attribute, two to a beat."""
    if len(points) % 2:
        raise ValueError("control points come in pairs")
    beats = []
    for p in range(0, len(points), 2):
        beats.append(pack_vec4(points[p]) | (pack_vec4(points[p + 1]) << 128))
    return beats


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            for token in text.split():
                words.append(int(token, 16))
    return words


def write_hex(path, words, digits=64, title=None):
    with open(path, "w") as handle:
        if title:
            handle.write("// " + title + "\n")
        for word in words:
            handle.write(format(word, "0{}x".format(digits)) + "\n")
