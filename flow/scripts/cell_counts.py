#!/usr/bin/env python3
"""Lane cells and area at each multiply-add count"""

import re
import sys
from pathlib import Path


def read_stat(folder):
    text = (Path(folder) / "reports" / "synth_stat.txt").read_text()
    cells = int(re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M).group(1))
    area = float(re.search(r"Chip area for module '\\\S+': ([0-9.]+)", text).group(1))
    macro_area = 0.0
    macro_count = 0
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+(\S+)\s+(fake\w+)$", text, re.M):
        macro_count += int(count)
        macro_area += float(cell_area)
    flops = sum(int(count) for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(DFF\w+)$", text, re.M))
    return cells - macro_count, area - macro_area, flops


print(f"{'variant':<10} {'cells':>8} {'logic_um2':>10} {'flops':>7}")
for folder in sys.argv[1:]:
    cells, area, flops = read_stat(folder)
    print(f"{Path(folder).name:<10} {cells:>8} {area:>10.1f} {flops:>7}", flush=True)
