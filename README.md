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

![Routed top level, run R5](runs/kura_tes_route.png)

The routed top (run R5, its cells coloured by unit) shows the west cap with the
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
R3, figures recorded in `runs/signoff.csv`). The top, `kura_tes`, is
not signed off: its whole sign-off run (run SO3, on the GDS of run R5)
ended **SIGNOFF FAIL** on three checks, `ir` (3.0% drop at the FIFO macros,
limit 1.0%), `clocks` (two sclk port registers 48.7 ps before the mean, limit
45.5 ps) and `electrical` (10 slew pins, worst a clock gate's output at 170
ps), with 25 checks passing, among them slack at every corner and mode, DRC,
LVS, equivalence, crossings, gate-level simulation and the lane level. The
three are now listed in `signoff/pending` with their causes, and a second
whole run on the same GDS (run SO4) reads **SIGNOFF OPEN**: 26 checks pass,
among them `record` against the figures of SO3, and `ir`, `clocks`,
`electrical` and the workload goal stand open on their pending rows.

## Targets and measured figures

Figures name the run in `runs/runs.csv` and the commit of the scripts that
made it. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +9.2 ps, hold +8.7 ps (sign-off, all corners and both modes) | SO2 on R3, 3f3e1b4 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +24.5 ps, hold +6.4 ps (sign-off, all corners and both modes) | SO3 on R5, f63a7c4 |
| Lane sign-off | SIGNOFF PASS | PASS: 27 checks passed, among them DRC (258 rules), LVS, equivalence, crossings, IR, clocks | SO2 |
| Top sign-off | SIGNOFF PASS | FAIL: ir, clocks, electrical; 25 checks passed (SO3). OPEN with those on the pending list; 26 checks passed (SO4) | SO3, SO4 on R5 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 64.7 ps, latency 340.7 ps, clock slew 46.9 ps (sign-off) | SO2 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk 117.3 ps skew (miss) and 531.9 ps at SS, 68.6 and 329.7 ps at FF; sclk 85.7 and 454.4 ps at SS | `make hier-clock` on R3 and R5 |
| Lane clock pins at the top (R8) | within 10 ps | 3.5 ps (SS), 3.0 ps (FF) | `make flat-timing` on R3 and R5 |
| Flat timing, both netlists and every SPEF | no miss | SS: setup +14.6 ps, hold +1.6 ps, lane-to-lane hold +158.3 ps or more; FF: setup +196.7 ps, hold -7.9 ps at `scan_out[66]` (miss, see below) | `make flat-timing` on R3 and R5 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 87.5% in the lane, 83.7% at the top (both misses) | `make lane-clock-layers top-clock-layers` on R3 and R5 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.52% (lane); 3.0% at the top's FIFO macros (miss) | SO2, SO3 |
| Power on the workload (typical) | | 26.96 mW a lane; 157.8 mW for the top with its lanes | SO2, SO3 |
| SLVT share | at most 25% of cells | 9.7% (lane), 12.2% (top) | `make slvt-share` on R3 and R5 |
| Sustained workload | 8.2 cycles a point at two units; 16.4 at one | 11.42 cycles a point at one unit | SO2 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,505 placed and routed | SO2 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 38,642 routed (with 6,969 hold buffers) | SO3, R5 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan, 62.3% routed; top 81.0% with the lanes, 36.1% of the caps and strip | P3, SO2, SO3 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, utilization check |
| Bench | every run passes | 12 of 12 runs pass (both levels); gate-level runs on the synthesized top pass | SO2, SO3 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO3, SO2 |
| Coverage | 90% lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO3, SO2 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 gclk and 1 sclk chain at the top; shift simulation passes through all 67 chains of the top with its lanes | `make scan-sim` on R3 and R5 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with twelve
runs, mutants and coverage; constraints by mode and corner with the derate
script; the lane from synthesis to a signed-off GDS with hand-off views; the
top through routing to GDS on the routed lane's views; the project's own
checks (flat timing, clock across the hierarchy, clock layers, SLVT,
utilization, scan shift, four-state run), each seen to fail on a bad input
(listed in the record of the project's own checks under `runs/`).

Open, each with its figure and cause (the pending list in `signoff/` holds the
sign-off items):
- `NUM_FMA` is 1 by the sizing rule, so the sustained figure is 11.42, above
  the locked goal of 8.2, which is the figure for two units.
- Both levels are larger than planned; the lane's weight unit alone is about
  20,000 cells.
- The top is not signed off (run SO3): its static IR drop is 3.0% at the
  input FIFO's register-file macros (limit 1.0%), two sclk port registers sit
  48.7 ps before the sclk mean (limit 45.5 ps), and 10 pins break the 90 ps
  slew limit, worst the FIFO's port clock gate (ICGx1) at 170 ps. Each needs
  a change to the top's grid or tree and a new route; the top takes no ECO
  round, since in run R4 a full reroute cost its input paths 136 ps.
- Skew across the hierarchy is 117.3 ps at SS for gclk (limit 100 ps): the
  top's registers arrive at 443.6 to 529.0 ps and the lanes' at 414.6 to
  482.6 ps.
- Clock wire above the leaves is 87.5% on M5-M6 in the lane and 83.7% on
  M6-M7 at the top, under the 90% target: the lane's ECO rounds route it again
  and put 9.8% on M4, and the top's trees put 7.3% on M5.
- Flat timing at FF reads -7.9 ps of hold at the `scan_out[66]` port. The
  flat session takes the port budgets from the mean clock arrival of every
  register of both levels, where the top's own sign-off, which passes, takes
  the top's registers only.
- `make signoff` has not been run in one go from a clean checkout: the lane
  and the top were taken stage by stage through the same targets in this
  repository's build folder, at the commits named above. A full run takes
  about four hours on eight cores.
- Surviving mutants that no port-level test reaches, and why, are listed in
  the record of the function checks under `runs/`.
- `duplicates` finds the four lane instances of `kura_tes` written out by
  hand, where a generate loop would serve; left as they are, since the
  instance names are used by the bench, the flow and the sign-off
  configuration.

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
| `make lane-final`, `make top-final` | a level to GDS: clock tree, global and detailed route, ECO rounds, fill, extraction, GDS |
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
