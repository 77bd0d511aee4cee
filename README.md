# Kura-TES

Kura-TES is the tessellation domain and attribute evaluator of an automotive
cockpit GPU. It takes patches from the shader cluster on one 256-bit stream
(`sclk`, 1.1 GHz), generates their domain points, evaluates each point's
attributes as cubic Bézier sums in FP32 on four lanes, and sends the points in
order to primitive setup on a second 256-bit stream (`gclk`, 0.9 GHz). It is
built for ASAP7 under long-life derates as a top level (`kura_tes`) with four
copies of one hardened lane partition (`kura_lane`).

![Routed top level, run R20](runs/kura_tes_route.png)

## Status: R20 under the RTL-freeze limits, sign-off runs SO30 and SO31

Run R20 built both levels from a clean checkout in one `make signoff` and then
wrote the hand-off views. It is the flow of commit 0d63c28 at both levels.
Under the limits locked at the time, the lane signed off (SO28, SIGNOFF PASS,
27 checks) and the top passed 28 checks with only the workload goal open
(SO29, SIGNOFF OPEN).

The locked limits of the RTL freeze now bound the top's workload at 16.4
cycles a point, the figure for one multiply-add unit a lane, where the bench
measures 11.42. They also add a die-area goal at each level's frozen outline
(lane 16,994 um2, top 98,561 um2), and the workload's pending row is gone.
Sign-off runs SO30 (lane) and SO31 (top) judge R20's databases under these
limits:

- `kura_lane`: **SIGNOFF PASS** (SO30), 28 checks, the lock and the die-area
  goal among them.
- `kura_tes`: **SIGNOFF PASS** (SO31), 29 checks, the lock, the workload goal
  (11.42 against 16.4) and the die-area goal among them.

The project's own checks on R20 all pass: flat timing, the clock across the
hierarchy, clock layers, SLVT share, utilization, the scan shift through every
chain, the four-state run, and the flow and floorplan checks.

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured figures

R20 is the flow of commit 0d63c28. SO28 and SO29 are its sign-off runs on the
lane and the top, and the own checks (`make` targets) ran on R20's databases.
SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks (SO30, RTL-freeze limits); 27 checks (SO28, earlier limits) | SO30 and SO28 on R20, 0d63c28 |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks (SO31, RTL-freeze limits); OPEN on the workload goal of the earlier limits (SO29) | SO31 and SO29 on R20, 0d63c28 |
| gclk period, lane | 1,111 ps, no setup or hold miss at any corner | setup +38.1 ps, hold +7.4 ps (all corners, both modes) | SO28 on R20, 0d63c28 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no setup or hold miss | setup +6.8 ps, hold +8.8 ps (all corners, both modes, on the lane views) | SO29 on R20, 0d63c28 |
| Sustained workload | 16.4 cycles a point (RTL-freeze limits; 8.2 in SO29's) | 11.42 cycles a point at one unit a lane | SO28 and SO29 on R20, 0d63c28 |
| Die area | 16,994 um2 (lane), 98,561 um2 (top) | 16,994 um2 (lane), 98,560.8 um2 (top) | SO28 and SO29 on R20, 0d63c28 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 64.8 ps, latency 355.0 ps, clock slew 30.0 ps | SO28 on R20, 0d63c28 |
| Top clock trees | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 83.5 ps, latency 475.3 ps, clock slew 35.2 ps at TT; lane clock pins 13.7 to 14.1 ps at TT and 18.6 to 19.0 ps at SS | SO29 on R20, 0d63c28; probe Q10 on SO29's parasitics |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 90.3 ps at SS (436.8 to 527.1 ps) and 58.7 ps at FF; insertion 527.1 ps; sclk skew 39.1 ps | `make hier-clock` on R20, 0d63c28 |
| Flat timing, both netlists and every SPEF | no miss | setup +11.9 ps and hold +23.0 ps at SS, hold +8.8 ps at FF; register to register setup +42.2 ps; lane clock pins within 8.1 ps at SS and 4.9 ps at FF (limit 10 ps, design review finding R8) | `make flat-timing` on R20, 0d63c28 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 94.2% of 5,291 um (lane), 93.3% of 5,997 um (top) | `make lane-clock-layers top-clock-layers` on R20, 0d63c28 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.57% (lane), 0.62% (top) | SO28 and SO29 on R20, 0d63c28 |
| Power on the workload | | 27.00 mW a lane, 158.04 mW for the top with its lanes | SO28 and SO29 on R20, 0d63c28 |
| SLVT share | at most 25% of cells | 9.7% (lane), 12.2% (top) | `make slvt-share` on R20, 0d63c28 |
| Lane cells | planned 27,000 | 41,022 after synthesis, 55,691 placed and routed | SO28 on R20, 0d63c28 |
| Top cells (own logic) | planned 15,000 | 24,959 after synthesis, 38,947 placed and routed | SO29 on R20, 0d63c28 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan and 62.4% routed; top 81.0% with the lanes | P3, b98a493; `make utilization-check` on R20, 0d63c28 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4, b98a493; `make utilization-check` on R20 |
| Bench | every run passes | every item passes at both levels, gate-level runs on the synthesized and final top too | SO28 and SO29 on R20, 0d63c28 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane) | SO29 and SO28 on R20, 0d63c28 |
| Coverage | 90% of lines and branches | 99.1% and 98.1% (top), 99.5% and 99.1% (lane) | SO29 and SO28 on R20, 0d63c28 |
| Scan | chains of at most 500 flops, shifted through | 14 chains of 456 to 457 flops a lane, 10 `gclk` chains of 461 to 462 and one `sclk` chain of 309 at the top; all 67 chains shift through | `make scan-sim` on R20, 0d63c28 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
script; both levels from a clean checkout to GDS in one `make signoff` (R13,
R18, then R20), the lane signed off (SO20, SO25, SO28) and the top passing
every sign-off check of the earlier limits but the workload goal (SO21, SO26,
SO29); the hand-off views of both levels (`make handoff` on R13 and
R20); the clock transition at the lanes' clock pins (probe Q10); and the
project's own checks, each seen to fail on a bad input (listed in the record
of the project's own checks under `runs/`) and all passing on R20.

Open, each with its figure and cause:

- `NUM_FMA` is 1 by the sizing rule, so the bench needs 11.42 cycles a point.
  Under SO29's limits (8.2, the figure for two units) this kept the top at
  SIGNOFF OPEN. The RTL-freeze limits bound it at 16.4, and SO31 passes it.
- The lane's views hold one clock-to-output delay an arc, that of the
  latest path, so the top's sign-off reads hold on the hops from lane to lane
  up to 16.2 ps better at SS (8.4 ps at FF) than flat timing (probe Q12).
  The views now carry the lane's own derates in their check arcs, since
  `write_timing_model` ignores `set_timing_derate`, and the top's hold ECO
  repairs the lanes' inputs against 25 ps of hold uncertainty on their clock
  pins. `make lane-inputs` holds that residual to the margin, and flat timing
  remains the judge of the paths between the levels.
- The hand-off timing reports in shift mode time only the registers that a
  clock reaches in OpenSTA: a clock gate whose test enable is held at 1 passes
  no clock edge there, which leaves 5,319 of the lane's 6,390 registers
  untimed (R20). The sign-off command times them.
- Runs at a fixed thread count need not repeat to the bit. The lanes of R10
  and R11 had identical files through placement and parted in the tree stage,
  as did those of R12 and R13. R20's lane repeated R18's final netlist, and
  R20's top repeated probe Q9's.
- Some surviving mutants are reached by no port-level test. They are listed,
  with the reasons, in the record of the function checks under `runs/`.
- `duplicates` finds the four lane instances of `kura_tes` written out by
  hand, where a generate loop would serve. They are left as they are, since
  the bench, the flow and the sign-off configuration use the instance names.
  It also pairs the top's clock-gate buffer with the SRAM clock-pin buffer of
  the clock upsizing script, and the ECO rounds' clock-buffer upsizing with
  that script's ladder step. They were left apart, because a change to the
  shared script restarts the tree stages of both levels.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. CI calls:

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
| `runs/` | run table, run records, sign-off figures, layout pictures of both levels |
