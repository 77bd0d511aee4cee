#!/usr/bin/env python3
# Smoke stream for the whole block

import argparse
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.kura_tes_model import KuraTesModel
from model.stream import MODE_INTEGER, config_beat, control_point_beats, header_beat, write_hex


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_patch(rng, attributes):
    points = []
    for _ in range(16 * attributes):
        points.append(tuple(fp32(rng.uniform(-4.0, 4.0)) for _ in range(4)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write a configuration packet and two quads")
    parser.add_argument("--out", required=True, help="folder for smoke.in.hex and smoke.out.hex")
    parser.add_argument("--attributes", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # Configure integer quads, then two patches at factors 2 and 3
    beats = [config_beat(MODE_INTEGER, True, arguments.attributes)]
    for patch_id, factor in ((0x100, 2.0), (0x101, 3.0)):
        beats.append(header_beat([fp32(factor)] * 6, patch_id, True))
        beats.extend(control_point_beats(random_patch(rng, arguments.attributes)))

    # Evaluate with the reference model
    output = KuraTesModel().run(beats)
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "smoke.in.hex", beats)
    write_hex(folder / "smoke.out.hex", output)
    print("smoke: {} input beats, {} output beats expected".format(len(beats), len(output)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
