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

![Routed top level, run R7V2](runs/kura_tes_route.png)

The routed top (run R7V2, its cells coloured by unit) shows the west cap with the
input FIFO macros, the header queue and the front end, the four lanes, and the
east cap with the output buffer.
The routed lane (run R3) is in `runs/kura_lane_route.png`.

## RTL freeze

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
The outline it was laid out in: a die of 702.00 x 140.40 um (5:1), four lanes
of 135.648 x 125.28 um in a row with channels of 10.8 um and caps of 63.50 um.
The lane's outline comes from its scan netlist at 54.0% utilization at the
floorplan (run P3); the top is at 80.1% of its core with the lanes counted as
used (run P4). After this freeze an RTL change needs a reason from a report, a
review or a failing test.

## Sign-off status

`signoff run` gives **SIGNOFF PASS for `kura_lane`** (run SO2, on the GDS of run
R3, figures recorded in `runs/signoff.csv`). The top, `kura_tes`, reads
**SIGNOFF OPEN** (run SO8, on the GDS of run R7V2, recorded): 28 checks pass,
among them slack at every corner and mode, DRC, LVS, IR (0.63%), clocks,
electrical, equivalence, crossings, gate-level simulation, mutants and the
lane level, and one item stays open on its pending row: the locked workload
goal of 8.2 cycles a point, which is the figure for two multiply-add units,
where the lane has one and measures 11.42 (see below). The top is therefore
not signed off. Its earlier run R5 (SO3) failed `ir`, `clocks` and
`electrical`; the top's grid, clock-gate buffers and a threshold-voltage ECO
closed them (the record of runs R6 and R7 under `runs/`).

## Targets and measured figures

Figures name the run in `runs/runs.csv` and the commit of the scripts that
made it. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +9.2 ps, hold +8.7 ps (sign-off, all corners and both modes) | SO2 on R3, 3f3e1b4 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +6.7 ps, hold +4.4 ps (sign-off, all corners and both modes) | SO8 on R7V2, 13c114c |
| Lane sign-off | SIGNOFF PASS | PASS: 27 checks passed, among them DRC (258 rules), LVS, equivalence, crossings, IR, clocks | SO2 |
| Top sign-off | SIGNOFF PASS | OPEN: 28 checks passed, the workload goal open on its pending row (SO8); R5 had failed ir, clocks and electrical (SO3) | SO8 on R7V2, SO3 on R5 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 64.7 ps, latency 340.7 ps, clock slew 46.9 ps (sign-off) | SO2 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk 82.7 ps skew and 498.1 ps at SS, 66.8 and 321.1 ps at FF; sclk 43.6 and 414.0 ps at SS (R5: gclk 117.3 ps, a miss) | `make hier-clock` on R3 and R7V2 |
| Lane clock pins at the top (review finding R8) | within 10 ps | 3.3 ps (SS), 2.8 ps (FF) | `make flat-timing` on R3 and R7V2 |
| Flat timing, both netlists and every SPEF | no miss | SS: setup +11.3 ps, hold +11.9 ps; FF: setup +194.5 ps, hold +4.4 ps (R5 missed FF hold by 7.9 ps at `scan_out[66]`) | `make flat-timing` on R3 and R7V2 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 87.5% in the lane, 81.8% at the top (both misses) | `make lane-clock-layers top-clock-layers` on R3 and R7V2 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.52% (lane); 0.56% VDD and 0.63% VSS at the top (R5: 3.0%) | SO2, SO8 |
| Power on the workload (typical) | | 26.96 mW a lane; 157.8 mW for the top with its lanes | SO2, SO8 |
| SLVT share | at most 25% of cells | 9.7% (lane), 11.9% (top) | `make slvt-share` on R3 and R7V2 |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | SO2 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,505 placed and routed | SO2 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 39,002 placed and routed | SO8 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan, 62.3% routed; top 81.0% with the lanes, 36.2% of the caps and strip | P3, SO2, SO8 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, utilization check |
| Bench | every run passes | 12 of 12 runs pass (both levels); gate-level runs on the synthesized and final top pass | SO2, SO8 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO8, SO2 |
| Coverage | 90% lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO8, SO2 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 gclk and 1 sclk chain at the top; shift simulation passes through all 67 chains of the top with its lanes | `make scan-sim` on R3 and R7V2 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with twelve
runs, mutants and coverage; constraints by mode and corner with the derate
script; the lane from synthesis to a signed-off GDS; the top to GDS on the
routed lane's views, with every sign-off check passing but the workload goal;
hand-off views of both levels (`make handoff`); the project's own
checks (flat timing, clock across the hierarchy, clock layers, SLVT,
utilization, scan shift, four-state run), each seen to fail on a bad input
(listed in the record of the project's own checks under `runs/`).

Open, each with its figure and cause (the pending list in `signoff/` holds the
sign-off items):
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units. This is the one
  item that keeps the top at SIGNOFF OPEN.
- Both levels are larger than planned; the lane's weight unit alone is about
  20,000 cells.
- Clock wire above the leaves is 87.5% on M5-M6 in the lane and 81.8% on
  M6-M7 at the top, under the 90% target: the lane's ECO rounds route it again
  and put 9.8% on M4, and the top's trees put 9.9% on M5.
- The top's margins are thin: setup +6.7 ps at SS, held by four hold buffers
  moved from RVT to LVT on the input paths after routing, and hold +4.4 ps at
  FF. The input paths carry six hold buffers each, since the FIFO's port
  registers are clocked behind a gated branch.
- The lane of record (run R3) was built stage by stage with eight threads and
  the stage scripts of b529e52 and 07ade67, before the lane's
  threshold-voltage ECO and the ECO rounds' clock-buffer upsizing. The
  committed flow runs its stages with four threads, so `make` does not give
  R3 again: a rebuild from a clean checkout (run R8) ended its third ECO round
  at -2.6 ps of setup with 20 leaf-buffer inputs of the clock tree at 92 to
  105 ps. With the ECO rounds' clock-buffer upsizing, the same clean rebuild
  met setup (+14.4 ps) and hold (+9.5 ps) at sign-off but ended **SIGNOFF
  FAIL** (run SO9): 11 leaf-buffer inputs up to 98.3 ps at SS (limit 90 ps)
  and one register clock pin at 63.9 ps at TT (limit 50 ps), with 24 checks
  passing. The ECO upsizes each driver one step a round and ran out of
  rounds; the lane's tree needs its branch wires shortened at the tree stage.
  So `make` from a clean checkout does not yet give a signed-off lane.
- `make signoff` has not been run in one go from a clean checkout. The top of
  record was built by `make top-final` from R5's placement in this
  repository's build folder; `make handoff`, `make pictures` and
  `make -k own-checks` were run as whole targets on R3 and R7V2.
- Surviving mutants that no port-level test reaches, and why, are listed in
  the record of the function checks under `runs/`.
- `duplicates` finds the four lane instances of `kura_tes` written out by
  hand, where a generate loop would serve; left as they are, since the
  instance names are used by the bench, the flow and the sign-off
  configuration. It also pairs the top's clock-gate buffer with the SRAM
  clock-pin buffer of the clock upsizing script, which insert a buffer the
  same way on different sides of a net, and the ECO rounds' clock-buffer
  upsizing with that script's ladder step; they were left apart because a
  change to the shared script restarts both levels' tree stages.

## Running it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The test command is:

    make ci

It runs the model's self-tests, the four-state reset run, the function checks
of `signoff` (lock, design, bench, mutants and coverage) at both levels, the
flow through placement of the lane and the top (the top on early lane views
from the placed lane) with the flow and floorplan checks, and the early
sign-off runs of both levels. It takes about 16 minutes. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on the lane then the top (`--record`), and every own check; `make signoff-summary` lists the verdicts |
| `make lane-final`, `make top-final` | a level to GDS: clock tree, global and detailed route, ECO rounds, threshold-voltage ECO, fill, extraction, GDS |
| `make lane-views` | the lane's abstract and Liberty views at SS, TT and FF, from the routed lane, one corner a session |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make flat-timing hier-clock slvt-share utilization-check` | the hierarchy checks on the final databases |
| `make scan-sim`, `make lane-clock-layers top-clock-layers` | scan shift through every chain; clock wire by layer |
| `make lane`, `make top` | a level through placement (`lane-synth` and so on for one stage) |
| `make pictures` | the layout pictures under `runs/` |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases/` |

## Where things are

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, integration notes, physical design, review record |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/` | bit-exact reference model and vector generator |
| `tb/` | top-level bench, four-state run, scan shift simulation, unit tests |
| `flow/` | constraints, ORFS settings, own Tcl stages, checks, pictures |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, sign-off figures, layout pictures |
