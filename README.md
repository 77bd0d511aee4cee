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

![Routed top level, run R20](runs/kura_tes_route.png)

The routed top (run R20, its cells coloured by unit) shows the west cap with the
input FIFO macros, the header queue and the front end, the four lanes, and the
east cap with the output buffer.
The routed lane (run R20, M6 shown) is in `runs/kura_lane_route.png`.

## RTL freeze

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
The outline it was laid out in: a die of 702.00 x 140.40 um (5:1), four lanes
of 135.648 x 125.28 um in a row with channels of 10.8 um and caps of 63.50 um.
The lane's outline comes from its scan netlist at 54.0% utilization at the
floorplan (run P3); the top is at 80.1% of its core with the lanes counted as
used (run P4). After this freeze an RTL change needs a reason from a report, a
review or a failing test.

## Sign-off status

Run R20 built both levels from a clean checkout in one `make signoff`, then
ran `make handoff`: a fresh clone beside the project's folder, with `build` a
link to an empty folder, at eight stage threads. The clone was fast-forwarded
twice while the run went on, each time before any stage that reads a changed
file had run; the second time the run was stopped and started again, since
a running make had read the top's stage settings at its start. R20 is thus
the flow of 0d63c28 at both levels; the later commits change records and
notes only (record in `runs/clean_run_r20.rst`).

- `kura_lane`: **SIGNOFF PASS** (SO28 on R20, recorded in `runs/signoff.csv`),
  27 checks passed, the lock check among them. R20's lane repeats R18's:
  the same final netlist, and every sign-off figure as in SO25.
- `kura_tes`: **SIGNOFF OPEN** (SO29 on R20, recorded): 28 checks pass, the
  lock check among them; one item stays open on its pending row, the locked
  workload goal of 8.2 cycles a point, which is the figure for two
  multiply-add units, where the lane has one and measures 11.42 (see below).
  The top is therefore not signed off.
- The project's own checks on R20 all pass: flat timing (setup +11.9 ps and
  hold +23.0 ps at SS, hold +8.8 ps at FF), the clock across the hierarchy
  (gclk skew 90.3 ps at SS), the clock layers, SLVT share, utilization,
  the scan shift through every chain, the four-state run, and the flow and
  floorplan checks.
- `make handoff` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
  SDC of both levels from R20.

Against R18 and R19, R20 gives the top's lane tree a repeater halfway along
each side of its trunk and a buffer beside each lane clock pin (511ded4):
the lane pins see 13.7 to 14.1 ps of slew at TT on sign-off's parasitics,
where R18's saw 60.1 to 61.8 ps over the 50 ps limit (probe Q10). The top's
finishing stage now places the lanes' clock window by the offset that flat
timing showed behind the new pin buffers (0d63c28; probes Q8 and Q9).

Earlier runs of record: R13 (clean checkout of 41b2ad0; SO20 and SO21), R18
(clean checkout of 293cb7d with da9eaf1's top tree script; SO25 and SO26)
and R19 (R18's top with a new finishing stage; SO27). The figures below are
R20's unless a row names another run.

## Targets and measured figures

Figures name the run in `runs/runs.csv` and the commit of the scripts that
made it. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +38.1 ps, hold +7.4 ps (sign-off, all corners and both modes) | SO28 on R20, 0d63c28 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +6.8 ps, hold +8.8 ps (sign-off, all corners and both modes, on the lane views) | SO29 on R20, 0d63c28 |
| Lane sign-off | SIGNOFF PASS | PASS: 27 checks passed, among them lock, DRC, LVS, equivalence, crossings, IR, clocks, electrical | SO28 on R20 |
| Top sign-off | SIGNOFF PASS | OPEN: 28 checks passed, among them lock; the workload goal open on its pending row | SO29 on R20 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 64.8 ps, latency 355.0 ps, clock slew 30.0 ps (sign-off) | SO28 |
| Top clock trees | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 83.5 ps, latency 475.3 ps, clock slew 35.2 ps at TT (sign-off, register and SRAM clock pins); the lanes' clock pins 13.7 to 14.1 ps at TT and 18.6 to 19.0 ps at SS (probe Q10 on sign-off's parasitics; R18 60.1 to 61.8 ps at TT) | SO29, Q10 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 90.3 ps at SS (436.8 to 527.1 ps), 58.7 ps at FF; insertion 527.1 ps; sclk 39.1 ps | `make hier-clock` on R20 |
| Flat timing, both netlists and every SPEF | no miss | passes: setup +11.9 ps and hold +23.0 ps at SS, hold +8.8 ps at FF (ports included, budgets from the flat mean arrival); register to register setup +42.2 ps, hold +23.0 ps at SS and +8.8 ps at FF; lane clock pins within 8.1 ps at SS and 4.9 ps at FF (limit 10 ps, review finding R8) | `make flat-timing` on R20 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 94.2% of 5,291 um in the lane (R13 90.5%); 93.3% of 5,997 um at the top (R13 79.8%) | `make lane-clock-layers top-clock-layers` on R20 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.57% (lane); 0.62% at the top | SO28, SO29 |
| Power on the workload (typical) | | 27.00 mW a lane; 158.04 mW for the top with its lanes | SO28, SO29 |
| SLVT share | at most 25% of cells | 9.7% (lane), 12.2% (top) | `make slvt-share` on R20 |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | SO28, SO29 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,691 placed and routed | SO28 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 38,947 placed and routed | SO29 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan, 62.4% routed; top 81.0% with the lanes | P3, `make utilization-check` on R20 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, utilization check |
| Bench | every run passes | every bench item passes at both levels; gate-level runs on the synthesized and final top pass | SO28, SO29 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO29, SO28 |
| Coverage | 90% lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO29, SO28 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 gclk and 1 sclk chain at the top; shift simulation passes through 14 chains of the lane and all 67 chains of the top with its lanes | `make scan-sim` on R20 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
script; both levels from a clean checkout to GDS in one `make signoff` (R13,
R18, then R20), the lane signed off (SO20, SO25, SO28) and the top passing
every sign-off check but the workload goal (SO21, SO26, SO29); hand-off
views of both levels (`make handoff`, run on R13 and R20); the clock
transition at the lanes' clock pins (R20: 13.7 to 14.1 ps at TT, probe Q10);
the project's own checks (flat timing, clock across the hierarchy, clock
layers, SLVT, utilization, scan shift, four-state run), each seen to fail on
a bad input (listed in the record of the project's own checks under
`runs/`), all passing on R20.

Open, each with its figure and cause (the pending list in `signoff/` holds the
sign-off items; the own checks' misses stand here):
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units. This is the one
  item that keeps the top at SIGNOFF OPEN.
- The lane's views carry no derate in their setup and hold checks: the views
  are written without derates so that the top applies its own, but a derate
  reaches only a view's delay arcs. Timed alone at FF, the lane's hold at its
  scan inputs falls by 28 to 31 ps when the derates apply (probes Q6 and
  Q6b), and flat timing found the views 45 ps too kind on lane 1's scan
  inputs in R18; the cause of the other 15 ps was not traced. The top's hold
  ECO repairs the lanes' inputs against 60 ps of hold uncertainty on their
  clock pins, and flat timing is the judge of the paths into the lanes;
  sign-off times the top on the views.
- The top's finishing stage places the lanes' clock window 25 ps earlier
  than the lane's own report gives (`LANE_CLOCK_EARLY`), a figure read off
  flat timing in probe Q8 (15 ps in R19, before the lane tree had pin
  buffers). It is a measured offset, not derived: a lane or tree that
  changes needs it measured again. The gclk skew across the hierarchy is
  90.3 ps against 100 ps.
- Thin margins at sign-off: top setup +6.8 ps (SO29, the sclk input
  `in_data[99]` into the input FIFO behind six hold buffers) and lane hold
  +7.4 ps at FF (SO28).
- Runs at a fixed thread count need not repeat to the bit: R10's and R11's
  lanes had identical files through placement and parted in the tree stage,
  and R12's and R13's lanes parted there too. R20's lane repeated R18's
  final netlist, and R20's top repeated probe Q9's.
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
