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

![Routed top level, run R19](runs/kura_tes_route.png)

The routed top (run R19, its cells coloured by unit) shows the west cap with the
input FIFO macros, the header queue and the front end, the four lanes, and the
east cap with the output buffer.
The routed lane (run R18, M6 shown) is in `runs/kura_lane_route.png`.

## RTL freeze

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
The outline it was laid out in: a die of 702.00 x 140.40 um (5:1), four lanes
of 135.648 x 125.28 um in a row with channels of 10.8 um and caps of 63.50 um.
The lane's outline comes from its scan netlist at 54.0% utilization at the
floorplan (run P3); the top is at 80.1% of its core with the lanes counted as
used (run P4). After this freeze an RTL change needs a reason from a report, a
review or a failing test.

## Sign-off status

Run R18 built both levels from a clean checkout in one `make signoff`: a
fresh clone of 293cb7d, with `build` a link to an empty folder, ran the lane
and the top to GDS, both sign-offs and the project's own checks at eight
stage threads. The top's tree script of da9eaf1 was copied into the clone
before any top stage ran, so R18 is the flow of da9eaf1 at both levels. Of
the later commits, 33308e1 changes the top's finishing stage (run R19 below)
and the rest change records, notes and comments only (record in
`runs/clean_run_r18.rst`).

- `kura_lane`: **SIGNOFF PASS** (SO25 on R18, recorded in `runs/signoff.csv`),
  26 checks passed. The lock check is not applicable in a clone outside the
  project's folder; it passes in the project's folder (SO22, SO24).
- `kura_tes`: **SIGNOFF OPEN** (SO26 on R18, recorded): 27 checks pass; one
  item stays open on its pending row, the locked workload goal of 8.2 cycles
  a point, which is the figure for two multiply-add units, where the lane has
  one and measures 11.42 (see below). The top is therefore not signed off.
- The project's own checks on R18 all passed but flat timing, which missed
  hold at FF by 4.0 ps on `scan_in[16]` into lane 1 (6 endpoints), where the
  top's views read 41.0 ps. Run R19 took R18's top through its finishing
  stage again with the lanes' inputs repaired against 60 ps of hold
  uncertainty (33308e1, in place of 38 ps): flat timing then passes (hold
  +7.4 ps at FF), and so do the clock across the hierarchy, the top's clock
  layers, SLVT share, utilization and the scan shift.
  Its sign-off, SO27 (recorded), is **SIGNOFF OPEN** as SO26: 27 checks
  pass and the workload goal stays open. R19's top is the top of record.

Earlier runs of record: R13 (clean checkout of 41b2ad0; SO20 and SO21) and
R17 (the top of f606fb8 on R13's lane; SO24, 28 checks with the lock check,
the workload goal open). The figures below are R18's for the lane and R19's
for the top unless a row names another run.

## Targets and measured figures

Figures name the run in `runs/runs.csv` and the commit of the scripts that
made it. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +38.1 ps, hold +7.4 ps (sign-off, all corners and both modes) | SO25 on R18, 293cb7d |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +10.5 ps, hold +9.0 ps (sign-off, all corners and both modes, on the lane views) | SO27 on R19, 33308e1 |
| Lane sign-off | SIGNOFF PASS | PASS: 26 checks passed, among them DRC, LVS, equivalence, crossings, IR, clocks, electrical | SO25 on R18 |
| Top sign-off | SIGNOFF PASS | OPEN: 27 checks passed, the workload goal open on its pending row (the lock check, not applicable outside the project's folder, passed in SO24) | SO27 on R19 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 64.8 ps, latency 355.0 ps, clock slew 30.0 ps (sign-off) | SO25 |
| Top clock trees | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 78.3 ps, latency 456.4 ps, clock slew 35.0 ps at TT (sign-off, register and SRAM clock pins); the lanes' clock pins see 60.1 to 61.8 ps at TT, which sign-off does not judge (see below) | SO27 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 81.4 ps at SS (420.7 to 502.1 ps), 63.0 ps at FF; insertion 502.1 ps; sclk 35.8 ps | `make hier-clock` on R19 |
| Flat timing, both netlists and every SPEF | no miss | passes: setup +14.1 ps and hold +3.0 ps at SS, hold +7.4 ps at FF (ports included, budgets from the flat mean arrival); register to register setup +41.8 ps, hold +18.8 ps at SS and +9.0 ps at FF; lane clock pins within 6.2 ps at SS and 5.3 ps at FF (limit 10 ps, review finding R8). R18 missed hold at FF by 4.0 ps | `make flat-timing` on R19 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 94.2% in the lane (R13 90.5%); 93.3% at the top (R13 79.8%) | `make lane-clock-layers` on R18, `make top-clock-layers` on R19 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.57% (lane); 0.62% at the top | SO25, SO27 |
| Power on the workload (typical) | | 27.00 mW a lane; 157.98 mW for the top with its lanes | SO25, SO27 |
| SLVT share | at most 25% of cells | 9.7% (lane), 12.2% (top) | `make slvt-share` on R19 |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | SO25, SO27 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,691 placed and routed | SO25 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 38,703 placed and routed | SO27 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan, 62.4% routed; top 81.0% with the lanes | P3, `make utilization-check` on R19 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, utilization check |
| Bench | every run passes | every bench item passes at both levels; gate-level runs on the synthesized and final top pass | SO25, SO27 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO27, SO25 |
| Coverage | 90% lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO27, SO25 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 gclk and 1 sclk chain at the top; shift simulation passes through all 67 chains of the top with its lanes | `make scan-sim` on R18 and R19 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
script; both levels from a clean checkout to GDS in one `make signoff` (R13,
then R18), the lane signed off (SO20, SO25) and the top passing every
sign-off check but the workload goal (SO21, SO26); hand-off views of both
levels (`make handoff`, run on R13, not on R18 or R19); the project's own
checks (flat timing, clock across the hierarchy, clock layers, SLVT,
utilization, scan shift, four-state run), each seen to fail on a bad input
(listed in the record of the project's own checks under `runs/`), all
passing on R19.

Open, each with its figure and cause (the pending list in `signoff/` holds the
sign-off items; the own checks' misses stand here):
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units. This is the one
  item that keeps the top at SIGNOFF OPEN.
- The top of record (R19) is R18's top with its finishing stage run again
  in a copy of R18's build, not a build from a clean checkout.
- The lane's views carry no derate in their setup and hold checks: the views
  are written without derates so that the top applies its own, but a derate
  reaches only a view's delay arcs. Timed alone at FF, the lane's hold at its
  scan inputs falls by 28 to 31 ps when the derates apply (probes Q6 and
  Q6b), and flat timing found the views 45 ps too kind on lane 1's scan
  inputs in R18; the cause of the other 15 ps was not traced. The top's hold
  ECO repairs the lanes' inputs against 60 ps of hold uncertainty on their
  clock pins, and flat timing is the judge of the paths into the lanes;
  sign-off times the top on the views.
- Clock transition at the lanes' clock pins: the two branch nets of the top's
  lane tree run 146 um on M4, and the lane pins see 60.1 to 61.8 ps of slew
  at TT (64.4 to 65.9 ps at SS) in SO26's timing, over the 50 ps clock
  transition limit; the branch buffers' inputs see 61.6 to 70.5 ps at SS in
  R18's flow timing. Sign-off does not apply that limit to a hardened block's
  pin, and the lanes' views are timed with that slew. Routing the branch
  nets at twice the width (da9eaf1) did not change the extracted resistance
  (2,817 against 2,815 ohm). The fix not made is a deeper lane tree with a
  buffer about every 70 um and one beside each lane pin.
- Thin margins at sign-off: top setup +10.5 ps (SO26) and lane hold +7.4 ps
  at FF (SO25); flat hold +3.0 ps at SS at the top's distributor (R19).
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
