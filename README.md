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

![Routed top level, run R10H2](runs/kura_tes_route.png)

The routed top (run R10H2, its cells coloured by unit) shows the west cap with the
input FIFO macros, the header queue and the front end, the four lanes, and the
east cap with the output buffer.
The routed lane (run R10) is in `runs/kura_lane_route.png`.

## RTL freeze

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
The outline it was laid out in: a die of 702.00 x 140.40 um (5:1), four lanes
of 135.648 x 125.28 um in a row with channels of 10.8 um and caps of 63.50 um.
The lane's outline comes from its scan netlist at 54.0% utilization at the
floorplan (run P3); the top is at 80.1% of its core with the lanes counted as
used (run P4). After this freeze an RTL change needs a reason from a report, a
review or a failing test.

## Sign-off status

Both levels were rebuilt from a clean checkout by `make signoff` in one go
(run R10, commit fcf5b93, 158 minutes with eight stage threads), and the
top's finishing stage was then run again with its hold ECO (run R10H2,
commit 1de4e3c) in the same build folder, followed by `make signoff-top` and
`make -k own-checks`.

- `kura_lane`: **SIGNOFF PASS** (run SO10 on R10, figures recorded in
  `runs/signoff.csv`), 26 checks passed. The earlier lane of record, R3
  (SO2), was built by hand and is not what `make` gives.
- `kura_tes`: **SIGNOFF OPEN** (run SO13 on R10H2, recorded): every check
  passes but one item on its pending row, the locked workload goal of 8.2
  cycles a point, which is the figure for two multiply-add units, where the
  lane has one and measures 11.42 (see below). The top is therefore not
  signed off. In the one-go run itself (SO11) the top failed slack (hold at
  SS by up to 3.0 ps on three endpoints) and electrical (one pin 0.4 ps over
  the slew limit); the finishing stage's hold ECO closed both.

## Targets and measured figures

Figures name the run in `runs/runs.csv` and the commit of the scripts that
made it. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +32.1 ps, hold +9.2 ps (sign-off, all corners and both modes) | SO10 on R10, fcf5b93 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +9.9 ps, hold +9.1 ps (sign-off, all corners and both modes); without the hold ECO hold -3.0 ps at SS (SO11) | SO13 on R10H2, 1de4e3c |
| Lane sign-off | SIGNOFF PASS | PASS: 26 checks passed, among them DRC, LVS, equivalence, crossings, IR, clocks, electrical | SO10 on R10 |
| Top sign-off | SIGNOFF PASS | OPEN: 27 checks passed, the workload goal open on its pending row | SO13 on R10H2 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 69.9 ps, latency 350.0 ps, clock slew 30.8 ps (sign-off) | SO10 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 117.9 ps at SS (a miss: the top's own flops span 396.2 to 498.0 ps and its SRAMs reach 514.0 ps) and 79.3 ps at FF; insertion 514.0 ps; sclk 31.2 ps at SS, 50.1 ps at FF | `make hier-clock` on R10 and R10H2 |
| Flat timing, both netlists and every SPEF | no miss | register to register: setup +14.0 ps and hold +17.5 ps at SS, hold +9.1 ps at FF; port paths with budgets from the flat mean arrival miss hold (-6.7 ps at SS on 3 scan inputs, -8.5 ps at FF on 13), a miss; lane clock pins within 4.2 ps (limit 10 ps, review finding R8) | `make flat-timing` on R10 and R10H2 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 90.9% in the lane (pass); 77.9% at the top (a miss) | `make lane-clock-layers top-clock-layers` on R10 and R10H2 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.56% (lane); 0.60% VDD and 0.62% VSS at the top | SO10, SO13 |
| Power on the workload (typical) | | 26.99 mW a lane; 157.96 mW for the top with its lanes | SO10, SO13 |
| SLVT share | at most 25% of cells | 9.7% (lane), 12.1% (top) | `make slvt-share` on R10 and R10H2 |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | SO10, SO13 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,909 placed and routed | SO10 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 38,742 placed and routed | SO13 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan, 62.5% routed; top 81.0% with the lanes | P3, SO10, SO13 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, utilization check |
| Bench | every run passes | every bench item passes at both levels; gate-level runs on the synthesized and final top pass | SO10, SO13 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO13, SO10 |
| Coverage | 90% lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO13, SO10 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 gclk and 1 sclk chain at the top; shift simulation passes through all 67 chains of the top with its lanes | `make scan-sim` on R10 and R10H2 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
script; both levels from a clean checkout to GDS by `make signoff`, the lane
signed off (SO10) and the top passing every sign-off check but the workload
goal (SO13); hand-off views of both levels (`make handoff`, last run on R3 and
R7V2); the project's own checks (flat timing, clock across the hierarchy,
clock layers, SLVT, utilization, scan shift, four-state run), each seen to
fail on a bad input (listed in the record of the project's own checks under
`runs/`).

Open, each with its figure and cause (the pending list in `signoff/` holds the
sign-off items; the own checks' misses stand here):
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units. This is the one
  item that keeps the top at SIGNOFF OPEN.
- Clock across the hierarchy at SS: gclk skew 117.9 ps against 100 ps on
  R10 and R10H2 (82.7 ps on R3 and R7V2). The top's own flops already span
  102 ps, from the output buffer's gated branch at 396 ps to the strip taps'
  balanced branches near 498 ps, and the top's SRAMs reach 514 ps. The top's
  tree was not rebuilt after this was measured.
- Flat timing: every register-to-register path meets setup and hold, but
  port paths into scan inputs miss hold when their budgets count from the
  flat mean arrival (-6.7 ps at SS, -8.5 ps at FF), where sign-off, with the
  top's own SDC, passes them.
- Clock wire above the leaves at the top is 77.9% on M6-M7, under 90%; the
  lane now passes (90.9%, was 87.5% on R3). At both levels the global route
  already puts some trunk wire on the layer below (4.5% of the guides on R8's lane tree, trial R10T)
  and the detailed router adds pin-access wire on M2 to M4.
- The top's margins are thin: setup +9.9 ps at SS, held by 13 hold buffers
  moved from RVT to LVT on the input FIFO's port paths, and hold +9.1 ps
  after the finishing stage's hold ECO.
- The hold ECO closed the top's sign-off hold misses only once it read the
  SDC after the extracted wires (R10H: -3.0 ps left; R10H2: +9.1 ps). The
  finishing stage's own timing report still reads the SDC before extraction,
  so its port-path figures can differ from sign-off's by a few ps.
- R10H and R10H2 reran only the top's finishing stage in R10's build folder,
  after the hold ECO was added; the earlier stages' files were touched in
  order so that make kept them, since their inputs' content had not changed
  (the new settings apply only to the top's finishing stage). A clean
  checkout of the final commit has not been run through `make signoff` in
  one go.
- `make handoff` was not run on R10 and R10H2.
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
