#!/bin/bash
# Four-state reset check of kura_tes
#
# Usage: tb/four_state/run.sh [RTL folder]
# The RTL folder defaults to rtl/ and may be a copy with the same layout.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=$root/build/tb/four_state
mkdir -p "$build"

# List the design files in the order of the design description
files=$(python3 - "$root" "$rtl" <<'PYTHON'
import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
rtl = pathlib.Path(sys.argv[2])
description = root / "designs" / "kura_tes.json"

# Take the listed order, else the package first
if description.exists():
    listed = json.loads(description.read_text())["files"]
    names = [pathlib.Path(name).relative_to("rtl") for name in listed if name.startswith("rtl/")]
else:
    names = sorted(path.relative_to(rtl) for path in rtl.glob("*.sv"))
    names.sort(key=lambda name: name.name != "tes_pkg.sv")

# Add the macro models that the list leaves out
for model in sorted((rtl / "macros").glob("*.sv")):
    if model.relative_to(rtl) not in names:
        names.append(model.relative_to(rtl))
print("\n".join(str(rtl / name) for name in names))
PYTHON
) || exit 1
count=$(echo "$files" | wc -l)
echo "four-state: compiling $count design files from $rtl"

# Build with Icarus, bench first so that its time scale applies throughout
iverilog -g2012 -o "$build/simulation" -s kura_tes_four_state_tb \
  "$root/tb/four_state/kura_tes_four_state_tb.sv" $files "$root/tb/models/icg_model.sv" \
  > "$build/compile.log" 2>&1
status=$?
grep -v "warning\|sorry" "$build/compile.log" | head -20
if [ $status -ne 0 ]; then
  echo "four-state: FAIL, Icarus could not build the design (see $build/compile.log)"
  exit 1
fi

# Run and judge the log
echo "four-state: running"
vvp -n "$build/simulation" > "$build/run.log" 2>&1
grep -v "^VCD" "$build/run.log"
if grep -q "FOUR-STATE FAIL" "$build/run.log" || ! grep -q "FOUR-STATE PASS" "$build/run.log"; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"
