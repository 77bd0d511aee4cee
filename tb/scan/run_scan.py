#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
LIBRARIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["L", "R", "SL"]


def log(message):
    print(f"scan: {message}", flush=True)


def run(command, cwd):
    log(" ".join(str(part) for part in command[:6]) + (" ..." if len(command) > 6 else ""))
    result = subprocess.run(command, cwd=cwd, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"scan: {command[0]} failed with code {result.returncode}")


def cell_models(build):
    # Build behavioural cell models from the slow-corner Liberty files, once
    models = build / "asap7_cells.v"
    if models.exists():
        return models
    flavour_names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    commands = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(LIBRARIES.glob(f"asap7sc7p5t_{group}_{flavour_names[flavour]}_SS_nldm_*.lib*"))
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    commands.append(f"write_verilog -noattr {models}")
    log("writing cell models from Liberty")
    run(["yosys", "-q", "-p", "; ".join(commands)], build)
    return models


def clock_gate_models(build):
    # Give every size and flavour of the clock gate the behavioural model's body
    # The finishing stage moves slow clock gates up from ICGx1 to ICGx5.
    source = (REPO / "tb/models/icg_model.sv").read_text()
    text = source
    for size in range(1, 6):
        for flavour in ["R", "L", "SL"]:
            if (size, flavour) != (1, "R"):
                text += "\n" + source.split("\n", 1)[1].replace("ICGx1_ASAP7_75t_R", f"ICGx{size}_ASAP7_75t_{flavour}")
    path = build / "icg_models.sv"
    path.write_text(text)
    return path


def physical_cells(build, netlists):
    # Give taps, fillers and decaps, which have no signal pins, empty modules
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", netlist.read_text(), re.MULTILINE))
    path = build / "physical_cells.v"
    path.write_text("".join(f"module {name}();\nendmodule\n" for name in sorted(names)))
    return path


def read_chains(path):
    # Lines "PORT CLOCK LENGTH" give a chain; "PORT stage COUNT" the stage flops ahead of a lane chain
    chains = {}
    stages = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"scan: unreadable line in {path}: {line!r}")
        port, kind, count = fields
        if kind == "stage":
            stages[int(port)] = int(count)
        else:
            chains[int(port)] = int(count)
    return chains, stages


def break_link(netlist, build):
    # Copy the netlist with one chain link moved: the first SI pin found takes a constant
    text = netlist.read_text()
    broken, count = re.subn(r"\.SI\(([^)]*)\)", ".SI(1'b0)", text, count=1)
    if count == 0:
        sys.exit("scan: no SI pin to break")
    path = build / ("broken_" + netlist.name)
    path.write_text(broken)
    log("one chain link tied low, so the simulation must fail")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=["kura_lane", "kura_tes"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the design")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the lane chains at the top")
    parser.add_argument("--lane-chains", help="the lane's scan_chains.txt")
    parser.add_argument("--build", required=True)
    parser.add_argument("--break-link", action="store_true", help="break one link to see the check fail")
    parser.add_argument("--threads", default="2")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist).resolve()
    if arguments.break_link:
        netlist = break_link(netlist, build)

    # Collect every chain of the level, the lanes' at the top too
    chains, stages = read_chains(arguments.chains)
    sources = [netlist]
    if arguments.design == "kura_tes":
        ports = 67
        if not (arguments.lane_netlist and arguments.lane_chains):
            sys.exit("scan: the top needs --lane-netlist and --lane-chains")
        lane_chains, lane_stages = read_chains(arguments.lane_chains)
        if lane_stages:
            sys.exit("scan: the lane lists input stages, which only the top has")
        for lane in range(4):
            for port, length in lane_chains.items():
                chains[14 * lane + port] = length
        sources.append(Path(arguments.lane_netlist).resolve())
    else:
        ports = 14
    missing = [port for port in range(ports) if port not in chains]
    if missing:
        sys.exit(f"scan: no chain listed on ports {missing}")
    # An input stage delays its chain by a cycle and, as in func mode, does not invert
    delays = {port: chains[port] + stages.get(port, 0) for port in range(ports)}
    lengths = ", ".join(str(chains[port]) for port in range(ports))
    delay_list = ", ".join(str(delays[port]) for port in range(ports))
    (build / "scan_chains.svh").write_text(
        f"localparam int PORTS = {ports};\n"
        f"localparam int DEPTH = {max(delays.values())};\n"
        f"localparam int LENGTHS [PORTS] = '{{{lengths}}};\n"
        f"localparam int DELAYS [PORTS] = '{{{delay_list}}};\n")
    log(f"{ports} chains, longest {max(chains.values())} flops, {len(stages)} with an input stage")

    # Compile the netlists with the cell, clock gate and SRAM models
    macros = sorted((REPO / "rtl/macros").glob("*.sv"))
    defines = ["+define+TOP_LEVEL"] if arguments.design == "kura_tes" else []
    obj = build / f"obj_{arguments.design}"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "-j", arguments.threads, "-O1",
               "--top-module", "scan_shift_tb", "--Mdir", str(obj),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD",
               "+1800-2017ext+sv", f"-I{build}", *defines,
               str(cell_models(build)), str(clock_gate_models(build)), str(physical_cells(build, sources)),
               *[str(path) for path in macros], *[str(path) for path in sources],
               str(REPO / "tb/scan/scan_shift_tb.sv")]
    run(command, build)

    # Shift
    result = subprocess.run([str(obj / "Vscan_shift_tb")], cwd=build)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
