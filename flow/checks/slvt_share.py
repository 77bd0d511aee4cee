# SLVT share at each level

import os
import sys

import odb

LIMIT_PCT = 25.0
PHYSICAL_ONLY = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fillers and decaps"}


def say(text):
    print(f"slvt_share: {text}", flush=True)


def count_level(name, path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"slvt_share: {name} database {path} is missing or empty")
    database = odb.read_db(odb.dbDatabase.create(), path)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        raise SystemExit(f"slvt_share: {path} holds no design")

    # Sort the instances by master
    # Macros (SRAMs and, at the top, the lanes) and physical-only cells are left out.
    counts = {"cells": 0, "SL": 0, "L": 0, "R": 0, "other": 0, "macros": 0, "taps": 0, "fillers and decaps": 0}
    area = {"cells": 0, "SL": 0}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            counts["macros"] += 1
            continue
        excluded = PHYSICAL_ONLY.get(master.getType())
        if excluded:
            counts[excluded] += 1
            continue
        flavour = master.getName().rsplit("_", 1)[-1]
        if flavour not in ("SL", "L", "R"):
            flavour = "other"
        counts["cells"] += 1
        counts[flavour] += 1
        size = master.getWidth() * master.getHeight()
        area["cells"] += size
        if flavour == "SL":
            area["SL"] += size
    if counts["cells"] == 0:
        raise SystemExit(f"slvt_share: {path} holds no standard cell")
    return block.getName(), counts, area


# Count both levels
failures = []
for name, variable in (("lane", "LANE_DB"), ("top", "TOP_DB")):
    path = os.environ[variable]
    say(f"{name}: reading {path}")
    design, counts, area = count_level(name, path)
    share = 100.0 * counts["SL"] / counts["cells"]
    area_share = 100.0 * area["SL"] / area["cells"]
    say(f"{name} ({design}): {counts['cells']} standard cells, SLVT {counts['SL']}, LVT {counts['L']}, "
        f"RVT {counts['R']}, other {counts['other']}")
    say(f"{name} ({design}): left out {counts['macros']} macros, {counts['taps']} taps, "
        f"{counts['fillers and decaps']} fillers and decaps")
    say(f"{name} ({design}): SLVT share {share:.1f}% of cells ({area_share:.1f}% of cell area), limit {LIMIT_PCT:.0f}%")
    if counts["other"]:
        failures.append(f"{name}: {counts['other']} cells of no known threshold flavour")
    if share > LIMIT_PCT:
        failures.append(f"{name}: SLVT share {share:.1f}%")

# Verdict
for failure in failures:
    say(f"failed: {failure}")
say("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
