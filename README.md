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

![Routed top level, run R13](runs/kura_tes_route.png)

The routed top (run R13, its cells coloured by unit) shows the west cap with the
input FIFO macros, the header queue and the front end, the four lanes, and the
east cap with the output buffer.
The routed lane (run R13) is in `runs/kura_lane_route.png`.

## RTL freeze

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
The outline it was laid out in: a die of 702.00 x 140.40 um (5:1), four lanes
of 135.648 x 125.28 um in a row with channels of 10.8 um and caps of 63.50 um.
The lane's outline comes from its scan netlist at 54.0% utilization at the
floorplan (run P3); the top is at 80.1% of its core with the lanes counted as
used (run P4). After this freeze an RTL change needs a reason from a report, a
review or a failing test.

## Sign-off status

Run R13 built both levels from a clean checkout in one `make signoff`: a
fresh clone of 41b2ad0, with `build` a link to an empty folder, ran the lane
and the top to GDS, both sign-offs and the project's own checks (3 h 25 min
at eight stage threads, beside other runs). The flow of the final commit is
that of 41b2ad0 (b50fddf took out a later trial, run R14, whose change did
not help). `make handoff` and `make pictures` then ran on R13.

- `kura_lane`: **SIGNOFF PASS** (SO20 on R13, recorded in `runs/signoff.csv`),
  26 checks passed.
- `kura_tes`: **SIGNOFF OPEN** (SO21 on R13, recorded): 27 checks pass; one
  item stays open on its pending row, the locked workload goal of 8.2 cycles
  a point, which is the figure for two multiply-add units, where the lane has
  one and measures 11.42 (see below). The top is therefore not signed off.

After R13 the top's clock trunks are routed globally alone ahead of the
other nets (cbb8c00), and the finishing stage changed in three places
(ef49b97, f606fb8). Runs R15 to R17 rebuilt the top from R13's lane and top
tree with them. R17, the top of f606fb8, has its sign-off verdict:

- `kura_tes` on R17: **SIGNOFF OPEN** (SO24, recorded): 28 checks pass, the
  sclk port skew among them (24.0 ps; 53.2 ps in SO23 on R16); only the
  workload goal stays open on its pending row.
- Every own check passes on R17 with R13's lane (`make -k own-checks`): flat
  timing +7.1 ps setup, +16.1 ps hold at SS and +8.1 ps at FF; clock wire
  above the leaves 93.2% at the top.

The lane's database is R13's; its sign-off under the current command (SO22)
passes, 27 checks. The figures below are R13's unless a row names a later run
(records in `runs/runs.csv` and `runs/clock_layers_r15_r16.rst`).

## Targets and measured figures

Figures name the run in `runs/runs.csv` and the commit of the scripts that
made it. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +33.8 ps, hold +9.8 ps (sign-off, all corners and both modes) | SO20 on R13, 41b2ad0 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +6.8 ps, hold +8.5 ps (sign-off, all corners and both modes, on the lane views) | SO24 on R17, f606fb8 |
| Lane sign-off | SIGNOFF PASS | PASS: 26 checks passed, among them DRC, LVS, equivalence, crossings, IR, clocks, electrical | SO20 on R13 |
| Top sign-off | SIGNOFF PASS | OPEN: 28 checks passed, the workload goal open on its pending row | SO24 on R17 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 70.2 ps, latency 350.9 ps, clock slew 31.1 ps (sign-off) | SO20 |
| Top clock trees | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 68.2 ps, latency 462.7 ps, clock slew 47.7 ps at TT (sign-off, register and SRAM clock pins); the lanes' clock pins see 58 to 60 ps at TT, which sign-off does not judge (see below) | SO24 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 73.8 ps at SS (437.4 to 511.3 ps), insertion 511.3 ps; sclk 35.5 ps. R13: 88.4 ps | `make hier-clock` on R17 |
| Flat timing, both netlists and every SPEF | no miss | passes: setup +7.1 ps and hold +16.1 ps at SS, hold +8.1 ps at FF (ports included, budgets from the flat mean arrival); register to register setup +24.1 ps, hold +18.6 ps at SS and +8.5 ps at FF; lane clock pins within 3.8 ps at SS and 3.2 ps at FF (limit 10 ps, review finding R8) | `make flat-timing` on R17 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 90.5% in the lane (pass); 93.2% at the top (pass; R13 79.8%) | `make lane-clock-layers top-clock-layers` on R13 (lane) and R17 (top) |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.59% (lane); 0.79% at the top | SO20, SO21 |
| Power on the workload (typical) | | 26.98 mW a lane; 157.94 mW for the top with its lanes | SO20, SO21 |
| SLVT share | at most 25% of cells | 9.8% (lane), 12.1% (top) | `make slvt-share` in R13 |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | SO20, SO21 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,581 placed and routed | SO20 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 39,087 placed and routed | SO21 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan, 62.4% routed; top 81.0% with the lanes | P3, `make utilization-check` in R13 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, utilization check |
| Bench | every run passes | every bench item passes at both levels; gate-level runs on the synthesized and final top pass | SO20, SO21 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO21, SO20 |
| Coverage | 90% lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO21, SO20 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 gclk and 1 sclk chain at the top; shift simulation passes through all 67 chains of the top with its lanes | `make scan-sim` in R13 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
script; both levels from a clean checkout to GDS in one `make signoff` (R13),
the lane signed off (SO20) and the top passing every sign-off check but the
workload goal (SO21); hand-off views of both levels (`make handoff`, run on
R13); the project's own checks (flat timing, clock across the hierarchy,
clock layers, SLVT, utilization, scan shift, four-state run), each seen to
fail on a bad input (listed in the record of the project's own checks under
`runs/`), all passing in R13 but the top's clock layers.

Open, each with its figure and cause (the pending list in `signoff/` holds the
sign-off items; the own checks' misses stand here):
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units. This is the one
  item that keeps the top at SIGNOFF OPEN.
- The lane's views carry no derate in their setup and hold checks: the views
  are written without derates so that the top applies its own, but a
  derate reaches only the view's delay arcs. Timed alone at FF, the lane's
  hold at `scan_in[2]` falls from 34.8 ps without derates to 4.2 ps with them
  (probe Q6), which is the 30 ps gap that R16 showed between the top's view
  and flat timing. The top's hold ECO therefore repairs the lanes' inputs
  against 38 ps of hold uncertainty on their clock pins, and flat timing is
  the judge of the paths into the lanes; sign-off times the top on the views.
- Clock transition at the lanes' clock pins: the two branch nets of the top's
  lane tree are routed on M4 over 146 um, and the lane pins see 58 to 60 ps
  of slew at TT (62 to 64 ps at SS) in SO24's timing, above the 50 ps clock
  transition limit; sign-off does not apply that limit to a hardened block's
  pin, and the lanes' views are timed with that slew.
- Clock wire above the leaves at the top passes since the trunks are routed
  globally alone first (93.1% on R15 and R16, 79.8% in R13); the lane keeps
  the plain route and passes narrowly (90.5%).
- The top's setup margin is thin: +3.3 ps at SS at sign-off, on the input
  FIFO's port registers from `in_data` (flow extraction +4.3 ps). Those paths
  carry hold buffers for the same port budget, so setup and hold meet there.
  Flat-timing hold is +2.9 ps at FF inside a lane.
- The lane's clock-layer share passes by 0.5 points (90.5% in R13, 91.5% in
  R11).
- Runs at a fixed thread count need not repeat to the bit: R10's and R11's
  lanes had identical files through placement and parted in the tree stage,
  and R12's and R13's lanes parted there too.
- Surviving mutants that no port-level test reaches, and why, are listed in
  the record of the function checks under `runs/`.
- `duplicates` finds the four lane instances of `kura_tes` written out by
  hand, where a generate loop would serve; left as they are, since the
  instance names are used by the bench, the flow and the sign-off
  configuration. It also pairs the top's clock-gate buffer with the SRAM
  clock-pin buffer of the clock upsizing script, and the ECO rounds'
  clock-buffer upsizing with that script's ladder step; they were left apart
  because a change to the shared script restarts both levels' tree stages.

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
| `make signoff` | both levels to GDS, `signoff run` on the lane beside the top's build and then on the top (`--record`), and every own check; `make signoff-summary` lists the verdicts |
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
