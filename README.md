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

![Routed top level, run R11](runs/kura_tes_route.png)

The routed top (run R11, its cells coloured by unit) shows the west cap with the
input FIFO macros, the header queue and the front end, the four lanes, and the
east cap with the output buffer.
The routed lane (run R11) is in `runs/kura_lane_route.png`.

## RTL freeze

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
The outline it was laid out in: a die of 702.00 x 140.40 um (5:1), four lanes
of 135.648 x 125.28 um in a row with channels of 10.8 um and caps of 63.50 um.
The lane's outline comes from its scan netlist at 54.0% utilization at the
floorplan (run P3); the top is at 80.1% of its core with the lanes counted as
used (run P4). After this freeze an RTL change needs a reason from a report, a
review or a failing test.

## Sign-off status

Run R11 rebuilt both levels from a clean checkout: a fresh clone of aef8afe
built the lane to GDS, was pulled to b6e6dda (whose changes reach only the
top's stages) and ran `make signoff`; the top's finishing stage was then run
again at 4d5e769 by `make signoff` in the same folder, after its first
sign-off had failed one clock pin's slew, followed by `make signoff-top`
and `make handoff`. No single `make signoff` of the final commit has been
run from a clean checkout.

- `kura_lane`: **SIGNOFF PASS** (SO17 on R11, recorded in `runs/signoff.csv`),
  26 checks passed.
- `kura_tes`: **SIGNOFF OPEN** (SO19 on R11, recorded): 27 checks pass; one
  item stays open on its pending row, the locked workload goal of 8.2 cycles
  a point, which is the figure for two multiply-add units, where the lane has
  one and measures 11.42 (see below). The top is therefore not signed off.
  Earlier sign-offs of R11's top: SO16 (first finish) failed clocks, one
  register clock pin at 60.4 ps of slew at TT; SO18 (second finish) failed
  only levels, because it had started while the lane's own sign-off was still
  running (the `signoff` target now waits for it).

## Targets and measured figures

Figures name the run in `runs/runs.csv` and the commit of the scripts that
made it. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +33.3 ps, hold +6.7 ps (sign-off, all corners and both modes) | SO17 on R11, aef8afe |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +3.6 ps, hold +9.0 ps (sign-off, all corners and both modes) | SO19 on R11, 4d5e769 |
| Lane sign-off | SIGNOFF PASS | PASS: 26 checks passed, among them DRC, LVS, equivalence, crossings, IR, clocks, electrical | SO17 on R11 |
| Top sign-off | SIGNOFF PASS | OPEN: 27 checks passed, the workload goal open on its pending row | SO19 on R11 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 69.6 ps, latency 352.8 ps, clock slew 30.4 ps (sign-off) | SO17 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 100.2 ps at SS, a miss by 0.2 ps: the lanes alone span 420.7 to 519.7 ps (their SRAM clock pins last) and the top's latest register arrives at 520.9 ps; passes at FF; insertion 520.9 ps; sclk 41.9 ps at SS. The trial R10B on R10 read 95.7 ps (pass) | `make hier-clock` on R11 |
| Flat timing, both netlists and every SPEF | no miss | passes: setup +10.8 ps and hold +0.4 ps at SS, hold +2.6 ps at FF (ports included, budgets from the flat mean arrival); register to register setup +12.5 ps, hold +19.9 ps at SS and +6.7 ps at FF; lane clock pins within 2.4 ps (limit 10 ps, review finding R8) | `make flat-timing` on R11 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 91.5% in the lane (pass); 79.0% at the top (a miss) | `make lane-clock-layers top-clock-layers` on R11 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.58% (lane); 0.62% at the top | SO17, SO19 |
| Power on the workload (typical) | | 27.00 mW a lane; 157.96 mW for the top with its lanes | SO17, SO19 |
| SLVT share | at most 25% of cells | 9.7% (lane), 11.8% (top) | `make slvt-share` on R11 |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | SO17, SO19 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,815 placed and routed | SO17 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 39,047 placed and routed | SO19 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan, 62.5% routed; top 81.0% with the lanes | P3, `make utilization-check` on R11 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, utilization check |
| Bench | every run passes | every bench item passes at both levels; gate-level runs on the synthesized and final top pass | SO17, SO19 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO19, SO17 |
| Coverage | 90% lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO19, SO17 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 gclk and 1 sclk chain at the top; shift simulation passes through all 67 chains of the top with its lanes | `make scan-sim` on R11 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
script; both levels from a clean checkout to GDS by `make signoff`, the lane
signed off (SO17) and the top passing every sign-off check but the workload
goal (SO19); hand-off views of both levels (`make handoff`, run on R11); the project's own checks (flat timing, clock across the hierarchy,
clock layers, SLVT, utilization, scan shift, four-state run), each seen to
fail on a bad input (listed in the record of the project's own checks under
`runs/`).

Open, each with its figure and cause (the pending list in `signoff/` holds the
sign-off items; the own checks' misses stand here):
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units. This is the one
  item that keeps the top at SIGNOFF OPEN.
- Clock across the hierarchy at SS: 100.2 ps on R11, over 100 ps by 0.2 ps.
  The finishing stage's clock balance (delay buffers on early taps and clock
  gates, measured on the extracted wires) took the trial R10B from 117.9 to
  95.7 ps, but on R11 the lane alone spans 99.0 ps (its SRAM clock pins at up
  to 519.7 ps, its earliest flop at 420.7 ps; 92.0 ps on R10), and the top's
  latest register sits at 520.9 ps. The balance only delays early sinks; the
  remedy is in the lane, SRAM clock pins on an earlier node of its tree, and
  was not tried.
- Clock wire above the leaves at the top is 79.0% on M6-M7, under 90%; the
  lane passes (91.5%). The global router does not hold every trunk net to the
  clock layers, and nets that its incremental route takes up again lose them
  (a probe on R10's top: 13.3% of the trunk guides below M6 after the first
  route, 15.6% after the first repair; `gclk_trunk` wholly on M4). No fix was
  tried.
- The top's margins are thin: setup +3.6 ps at SS at sign-off (the flow's own
  extraction read +5.0 ps), and flat-timing hold +0.4 ps at SS on a port path.
  R11's tree stage ended its lane loop one buffer later than R10's, which cost
  the `out_ready` paths about 18 ps at global route.
- The finishing stage's own timing report reads the SDC before extraction,
  so its port-path figures can differ from sign-off's by a few ps.
- Runs at a fixed thread count need not repeat to the bit: R10's and R11's
  lanes had identical files through placement and parted in the tree stage.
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
