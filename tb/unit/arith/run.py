#!/usr/bin/env python3
# Lane arithmetic unit tests

"""Builds each lane arithmetic testbench with Verilator and checks it against the golden."""

import argparse
import os
import re
import subprocess
import sys
import time

import vectors

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")

DESIGN = ["tes_pkg.sv", "lane_fp_mul.sv", "lane_fp_add.sv", "lane_fma.sv", "lane_combine.sv"]

TESTS = [
    ("lane_fp_mul", "tb_fp_op", {"ADD": 0}, "+vectors={dir}/mul.vec"),
    ("lane_fp_add", "tb_fp_op", {"ADD": 1}, "+vectors={dir}/add.vec"),
    ("lane_fma", "tb_lane_fma", {}, "+dir={dir}"),
    ("lane_combine_1", "tb_lane_combine", {"NUM_FMA": 1}, "+dir={dir}"),
    ("lane_combine_2", "tb_lane_combine", {"NUM_FMA": 2}, "+dir={dir}"),
    ("lane_combine_3", "tb_lane_combine", {"NUM_FMA": 3}, "+dir={dir}"),
]


def build(name, top, parameters, build_directory, threads):
    object_directory = os.path.join(build_directory, "obj_" + name)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", top, "-Mdir", object_directory, "-o", "simulate"]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [os.path.join(RTL, source) for source in DESIGN]
    command += [os.path.join(HERE, top + ".sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return os.path.join(object_directory, "simulate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "arith", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("tests", nargs="*", help="test names, all by default")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    selected = [test for test in TESTS if not arguments.tests or test[0] in arguments.tests]

    # Write the vectors from the golden
    start = time.time()
    print("writing vectors, seed", arguments.seed, flush=True)
    pairs = vectors.operator_vectors(arguments.build, arguments.seed)
    print(f"  operator pairs: {pairs[0]} multiply, {pairs[1]} add", flush=True)
    fma = vectors.fma_vectors(arguments.build, arguments.seed)
    print(f"  lane_fma: {fma[0]} cycles, {fma[1]} sums", flush=True)
    for units in (1, 2, 3):
        combine = vectors.combine_vectors(arguments.build, arguments.seed, units)
        print(f"  lane_combine {units}: {combine[0]} cycles, {combine[1]} results", flush=True)
    print(f"  done in {time.time() - start:.0f} s", flush=True)

    # Build and run each testbench
    passed = 0
    failed = 0
    for name, top, parameters, plusarg in selected:
        print(f"building {name}", flush=True)
        binary = build(name, top, parameters, arguments.build, arguments.threads)
        if binary is None:
            print(f"FAIL {name}: build failed", flush=True)
            failed += 1
            continue
        print(f"running {name}", flush=True)
        process = subprocess.Popen([binary, plusarg.format(dir=arguments.build)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            print("  " + line.rstrip(), flush=True)
            match = re.match(r"RESULT (\S+) checked=(\d+) mismatches=(\d+)", line)
            if match:
                verdict = (int(match.group(2)), int(match.group(3)))
        process.wait()
        if verdict is not None and verdict[0] > 0 and verdict[1] == 0 and process.returncode == 0:
            print(f"PASS {name}: {verdict[0]} checked", flush=True)
            passed += 1
        else:
            print(f"FAIL {name}", flush=True)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
