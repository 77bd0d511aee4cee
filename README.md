# Kura-TES

Kura-TES is the tessellation domain and attribute evaluator of an automotive
cockpit GPU. It takes patches from the shader cluster on one 256-bit stream
(`sclk`, 1.1 GHz), generates their domain points in fixed point for triangles
and quads in four partitioning modes, evaluates every point's attributes as
cubic Bézier sums in FP32 on four evaluation lanes, and sends the points in
order to primitive setup on a second 256-bit stream (`gclk`, 0.9 GHz). Points
on an edge shared by two patches come out bit-identical from both. The block
is built for ASAP7 under long-life derates as a top level (`kura_tes`) with
four copies of one hardened lane partition (`kura_lane`).

![Placement of kura_tes, run P4](runs/kura_tes_place.png)

The placement above (run P4) shows the input FIFO and front end in the west
cap, the four lanes, and the output buffer in the east cap.

## Targets and measured figures

Figures name the run in `runs/runs.csv` or the check that made them. No
figure below comes from a full sign-off run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period | 1,111 ps | placed setup WNS +46.1 ps (lane), +132.6 ps (top), SS, all derates, ideal clocks | P5, P6 at fe7962b |
| Placed slack before routing | no worse than -56 ps | met at both levels | P5, P6 at fe7962b |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | F1 at 714c1f9 |
| Lane cells | planned 27,000 | 41,023 after synthesis, 45,516 placed (NUM_FMA 1) | S2, P3 |
| Top cells (own logic) | planned 15,000 | 24,968 after synthesis, 28,871 placed | P4, P6 |
| SLVT share | at most 25% | 11.2% (lane), 14.3% (top) | P3, P4 |
| Lane utilization | 54% at the floorplan | 54.0% at the floorplan, 57.0% placed | P3 |
| Die aspect | 5:1 | 702.00 x 140.40 um | P4 |
| Channels between lanes | at most 12 um | 10.8 um | P4 |
| Bench | every run passes | 12 of 12 runs pass | F1 at 714c1f9 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | F1 at 714c1f9 |
| Coverage | 90% lines and branches | 99.1% lines, 98.1% branches (top) | F1 at 714c1f9 |
| Lane clock tree | skew 100 ps, insertion 600 ps, 90% of clock wire on M5-M6 | 78 ps, 381 ps, 90.6% | R1 |
| Lane after routing | no setup, hold or DRC miss | setup -1.6 ps, hold -0.6 ps (SS), 2 DRC markers, 97 slew misses | R1 |
| Top after its clock tree | lane clock pins within 10 ps | 154.1 to 155.9 ps | R2 |
| Top global route | no overflow | 7,028 overflows at the west edge | R2 |
| Lane static IR drop | 1.5% | 0.48% | SO1 |
| Lane sign-off, timing and layout | SIGNOFF PASS | FAIL: setup -13.3 ps, clock-pin slew 72 ps on 7 pins, 97 slew pins, 2 routing markers | SO1 |
| LVS, DRC deck, flat timing, full sign-off of the top | | not run yet | |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact reference
model, the full RTL at its chosen size, the testbench with its twelve runs,
mutants and coverage, the constraints by mode and corner with the derate
script, and the flow through placement at both levels on the designed
floorplan, with the early sign-off runs passing. Scan chains are stitched by
location in the clock-tree stage, and the scan shift simulation passes
through every chain at both levels.

Open:
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units. It stands in
  `signoff/pending`.
- Both levels are larger than planned; the lane's weight unit alone is about
  20,000 cells.
- The top's utilization is 80.1% with the lanes counted, and its west cap is
  dense. Routing has not been tried on it.
- The reset pins' constraint at the top (a 909 ps bound that ignores clock
  latency against an input delay counted from the mean clock arrival) cannot
  be met after the clock tree and must change.
- The lane has been routed to GDS once (run R1) with two DRC markers at a
  bank seam, 1.6 ps of setup and 0.6 ps of hold left, and 97 slew misses. The
  top's global route overflows at the west edge, where its input pins are
  crowded (run R2). Hand-off views from the routed lane, the top's detailed
  route and the full sign-off run are the next stage. The design is not
  signed off.
- Run R1 stitched 527 flops a chain in the lane and 575 at the top, above the
  500 limit. The interface now gives each lane 14 chains and the top's gclk
  logic 10, but no run has stitched or shifted the wider chains yet.
- Surviving mutants that no port-level test reaches are listed in
  `runs/function_checks.rst`.

## Running it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The test command is:

    make ci

It runs the model's self-tests, the four-state reset run, the function checks
of `signoff` (lock, design, bench, mutants and coverage) at both levels, the
flow through placement of the lane and the top with the flow and floorplan
checks, and the early sign-off runs of both levels. Other targets:

| Target | What it does |
|---|---|
| `make lane`, `make top` | synthesis, floorplan, power grid and placement of a level (`lane-synth` and so on for one stage) |
| `make lane-sizes` | lane synthesis at one, two and three multiply-add units |
| `make flow-check floorplan-check` | checks of a placed database (`CHECK_DESIGN=kura_tes` for the top) |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases/` |

## Where things are

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, integration notes, physical design, review record |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/` | bit-exact reference model and vector generator |
| `tb/` | top-level bench, four-state run, unit tests |
| `flow/` | constraints, ORFS settings, own Tcl stages, checks, pictures |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout pictures |
