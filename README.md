# Kura-TES

Kura-TES is the tessellation domain and attribute evaluator of an automotive
cockpit GPU. It takes patches from the shader cluster on one 256-bit stream
(`sclk`, 1.1 GHz), generates their domain points, evaluates each point's
attributes as cubic Bézier sums in FP32 on four lanes, and sends the points in
order to primitive setup on a second 256-bit stream (`gclk`, 0.9 GHz). It is
built for ASAP7 under long-life derates as a top level (`kura_tes`) with four
copies of one hardened lane partition (`kura_lane`).

![Routed top level, release attempt R30](runs/kura_tes_route.png)

## Status: release 1.1, commit b2267dd, release run R24

Release 1.1 is commit b2267dd. Run R24 built both levels from a clean
checkout of it in one uninterrupted `make signoff` (2 h 32 min at eight stage
threads), then ran `signoff run --release` at both levels, `make handoff` and
`make pictures`. Run R25 built both levels again from a second clean checkout,
side by side on the same machine (record of the release run R24 under
`runs/`).

- `kura_lane`: **SIGNOFF PASS** (SO41, 28 checks; SO42 with the release bars,
  29 checks).
- `kura_tes`: **SIGNOFF PASS** (SO43, 29 checks, the workload goal of 16.4
  cycles a point and the die-area goal among them; SO44 with the release
  bars, 30 checks).
- Every project check passes on R24, and `make handoff` wrote every
  hand-off item: its eight SDCs read back with PASS, every register has a
  clock in both modes, and no view reads kinder than flat timing.
- R24 and R25 have byte-identical final netlists and DEFs at both levels, and
  the lane equals a build of release 1.0's flow on a second machine.

Release 1.1 changes the flow of release 1.0 (commit 8359e61, release run R22)
at three points. The cell mirroring of the placement and tree stages runs in
a session of its own, so that clean builds repeat (probes Q15 to Q18, runs
R23 to R25). The own timing sessions read the clock gates' Liberty as
sign-off does, so that shift mode times every register (runs H1 to H5). The
views carry early and guarded clock-to-output arcs, so that no view reads
kinder than flat timing, and the lane pins' hold uncertainty falls from 25 ps
to 13 ps (runs V1 to V5). Release 1.1 stays buildable from commit b2267dd;
the commits after it carry the work on release 1.2 below.

The RTL changed last at commit f5ac682, for the SRAM clock gates of release
1.2, with the power account of release 1.1 (record under `runs/`) as its
reason, and is frozen there. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

## Release 1.2 in progress: commit fea77ed, run R30

Release 1.2 gates every SRAM clock by its access, to bring power under the
specification's goals of 22.0 mW a lane and 125.0 mW for the block. The
kit's SRAM views charge every edge of a macro clock pin, accessed or not, and
in R24 those edges took 9.7 mW of a lane's 27.0 mW and 28.8 mW of the top's
own 50.1 mW, while a bank is accessed on a quarter of the cycles, each
output macro on a sixth and the FIFO and header queue on under 1% (power
account of release 1.1). Each SRAM wrapper now holds a clock gate enabled by
the macro's own access. The tree stage places each gate beside its SRAM's
pins, drives them through clock buffers and hangs the gate on the tree level
that brings the pins to its registers' arrival. Every hold repair now uses
the kit's delay cells. The function at the ports, the outline and every
other target are unchanged, and the bench that measured release 1.1 passes
unedited.

Release run R30 built commit fea77ed from a clean checkout in one
uninterrupted `make signoff`, and R31 built it again beside it (record of
release attempt R30 under `runs/`).

- `kura_lane`: **SIGNOFF PASS** (SO45, 28 checks, the power goal among them:
  19.80 mW against 22.0 mW; SO46 with the release bars, 29 checks).
- `kura_tes`: **SIGNOFF FAIL** (SO47) on three items, with every other check
  passing and the power goal met (101.10 mW against 125.0 mW):
  - setup: -2.0 ps at SS in func mode, from `scan_in[52]` into lane 3's
    `scan_in[10]`, one endpoint of 12,678;
  - crossings: synthesis merged the read pointer's Gray top bit with the
    binary one, so the crossing leaves `u_input_fifo.read_pointer[6]`, which
    the crossing list did not name. The list names it since, and the check
    passes on R30's netlist (run X1);
  - static IR drop: 2.87% on VSS against the top's 1.0%, along one M1 rail
    of the north strip (y = 129.6 um, x = 200 to 340 um), where R24 read
    under 0.1%.
- Own checks: every one passes but `make flat-timing`, which reads the same
  scan-input path at -38.6 ps and the lanes' clock pins 26.6 ps apart at SS
  (limit 10 ps); the west branch of the top's lane clock tree carries twice
  R24's wire. `make hier-clock` passes with gclk skew 84.4 ps at SS.
- R30 and R31 have byte-identical final netlists and DEFs at both levels;
  their SPEF differ only in the date line and their GDS only in time-stamp
  records (179 and 224).

Release 1.2 is therefore not declared. The figures:

| Figure | R24 (release 1.1) | R30 |
|---|---|---|
| Lane power on the workload, TT | 26.99 mW | 19.80 mW |
| Top with its lanes | 158.00 mW | 101.10 mW |
| Lane power by kind: internal, switching, leakage (Liberty) | 17.15, 3.20, 0.64 mW | 9.95, 3.22, 0.63 mW |
| Lane by group: clock, sequential, combinational, SRAMs | 3.68, 4.52, 2.54, 16.24 mW | 3.82, 4.52, 2.45, 9.00 mW |
| Top's own by kind: internal, switching, leakage (Liberty) | 35.24, 2.31, 1.00 mW | 7.29, 2.12, 0.99 mW |
| Top's own by group: clock, sequential, combinational, SRAMs | 4.27, 4.08, 0.49, 41.21 mW | 3.97, 4.08, 0.40, 13.46 mW |
| Lane setup and hold | +34.8 ps, +8.9 ps | +13.5 ps, +10.2 ps |
| Top setup and hold | +18.0 ps, +8.8 ps | -2.0 ps, +8.5 ps |
| Lane skew, latency, port skew | 61.0, 352.9, 31.2 ps | 52.2, 340.0, 29.0 ps |
| Hold buffers in the final netlists (lane, top) | 8,048, 7,468 | 3,684, 2,741 |
| Placed cells (lane, top) | 55,663, 38,983 | 51,553, 34,293 |

The SRAM groups include the specification's per-macro power, 6.0 mW a lane
and 11.5 mW at the top, which sign-off adds at full clock whatever the
activity; the kinds leave it out. The top's total counts each lane at the
lane's own figure.

## Targets and measured figures

Every figure comes from the release run R24 of commit b2267dd. SO41 and
SO43 are its sign-off runs, and the own checks (`make` targets) ran on its
databases. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks (29 with the release bars) | SO41, SO42 on R24 |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks (30 with the release bars) | SO43, SO44 on R24 |
| gclk period, lane | 1,111 ps, no setup or hold miss | setup +34.8 ps, hold +8.9 ps (all corners, both modes) | SO41 on R24 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no miss | setup +18.0 ps, hold +8.8 ps (all corners, both modes, on the lane views) | SO43 on R24 |
| Sustained workload | at most 16.4 cycles a point | 11.42 cycles a point at one unit a lane | SO41, SO43 on R24 |
| Die area | 16,994 um2 (lane), 98,561 um2 (top) | 16,994 um2, 98,560.8 um2 | SO41, SO43 on R24 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 61.0 ps, latency 352.9 ps, clock slew 30.5 ps | SO41 on R24 |
| Top clock trees | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 70.2 ps, latency 467.6 ps, clock slew 22.2 ps | SO43 on R24 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 79.7 ps at SS (434.9 to 514.6 ps) and 50.9 ps at FF; sclk skew 31.7 ps at SS and 24.3 ps at FF | `make hier-clock` on R24 |
| Flat timing, both netlists | no miss | setup +23.4 ps and hold +21.3 ps at SS, hold +8.8 ps at FF; lane clock pins within 7.6 ps at SS (limit 10 ps) | `make flat-timing` on R24 |
| Lanes' inputs, views against flat | views above flat by at most 5 ps | views below flat at every input: by at least 5.3 ps at SS and 4.6 ps at FF | `make lane-inputs` on R24 |
| Views' outputs against flat | no view kinder than flat | every output group no kinder at SS and FF; smallest margin 0.0 ps (top `out_*` setup, SS) | `make view-outputs` on R24 |
| Shift mode | every register timed | no register without a clock in any hand-off timing report or hand-off SDC session of either level | `make handoff` on R24 |
| Repeatable build | two clean builds equal | final netlists and DEFs of both levels byte-identical | R24 and R25 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 94.1% of 5,285 um (lane), 93.1% of 6,027 um (top) | `make lane-clock-layers top-clock-layers` on R24 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.57% (lane), 0.74% (top) | SO41, SO43 on R24 |
| Power on the workload | | 26.99 mW a lane, 158.00 mW for the top with its lanes | SO41, SO43 on R24 |
| SLVT share | at most 25% of cells | 9.7% (lane), 12.1% (top) | `make slvt-share` on R24 |
| Cells | planned 27,000 (lane), 15,000 (top) | 41,022 and 24,959 after synthesis; 55,663 and 38,983 placed and routed | SO41, SO43 on R24 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan and 62.4% routed; top 81.0% with the lanes | P3; `make utilization-check` on R24 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4; `make utilization-check` on R24 |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% of lines and branches | every item passes; 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane); lines 99.1% and 99.5% | SO43, SO41 on R24 |
| Scan | chains of at most 500 flops, shifted through | 14 chains a lane, 67 at the top, all shift through | `make scan-sim` on R24 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
and limit scripts; both levels to GDS and SIGNOFF PASS under the RTL-freeze
limits in the release run R24; a build that repeats, with two clean builds
byte-identical at both levels (R24 and R25); the lane views with the lane's
own derates in their check arcs, the top's pin slew on their clock port
(probe Q12) and early and guarded clock-to-output arcs, so that no view reads
kinder than flat timing (runs V1 to V5, R24); the top's views at its clock
ports' driven slew; the lane clock window read from the views, within 2.4 ps
of flat timing (R24); the input stream's hold buffers left to the routed
stages (its setup +46.8 ps in R24's hand-off report); shift-mode timing of
every register in the own sessions and the hand-off (runs H1 to H5, R24); and
the hand-off items of `make handoff`: views, SDC by mode and corner read back,
clock sinks by SDC, views against flat timing, derate and limit scripts, SEQ
Liberty copies, aging timing reports and clock-layer reports. Each own check
was seen to fail on a bad input (record of the own checks under `runs/`).

Open, each with its figure and cause:

- Hold margins are thin at FF: +8.9 ps in the lane (SO41) and +8.8 ps at the
  top (SO43), each against the 8 ps uncertainty already in the figure.
- The view guards (3 ps early on the lanes' outputs, up to 6 ps late on the
  lanes' and 15 ps on the top's) are set from the excess measured on R22's
  databases (V2, V5). Their causes are known only in part: at FF the clock
  cells' capture-aging derate, which a view derated as data cannot follow,
  and the short wires inside the lane that flat timing leaves out. The
  top's views assume its clock ports driven at the slew of a `BUFx4` (29 and
  21 ps at SS); a slower clock at the chip level needs flat timing.
- `make view-outputs` passes on R24 with no margin left on the top's
  `out_*` setup at SS (view and flat both 931.2 ps), inside its 0.5 ps
  tolerance.
- The intermediate databases from the global-route stage on differ as files
  between two builds, while their logs and the final files are equal (R24
  and R25).
- Some surviving mutants are reached by no port-level test. They are listed,
  with the reasons, in the record of the function checks under `runs/`.
- `duplicates` finds the four lane instances of `kura_tes` written out by
  hand, where a generate loop would serve; they are left, since the bench,
  the flow and the sign-off configuration use the instance names. It also
  pairs the corner library loading of the views, hand-off SDC, read-back and
  hand-off clock scripts, and a few clock-buffer steps of the upsizing script
  and the ECO rounds; they were left apart, since a shared script restarts
  the stages of both levels. Release 1.1 adds two more pairs, left for the
  same reason and because they are scripts of the release commit: the design
  loading of the views-against-flat and lane-inputs checks, and their two
  comparison scripts.

Open in release 1.2 (commit fea77ed, run R30), each with its figure and cause:

- The top's setup miss of 2.0 ps ends at lane 3's `scan_in[10]`, whose pin
  sits at the lane's east end (x = 637.4 um), 277 um from the top's scan
  port at the north centre; seven buffers take 234 ps of the budget. The
  lane's pin placer may put its scan pins anywhere along the north edge.
  Holding them to the middle of the edge would bring every lane's scan pins
  within about 230 um of the centre; that was not built. A BUFx2 ahead of
  the lanes' clock root in the finishing stage was tried on R30's databases
  (run X2): it gained 0.5 ps and took the span of both levels' sinks to
  115.6 ps, so it was taken out again and is not in the flow.
- Flat timing of R30 reads the top's scan-input path 36.6 ps worse than the
  view-based sign-off does, and the lanes' clock pins 26.6 ps apart at SS,
  where the west branch of the top's lane clock tree doubled its wire;
  neither was looked into further.
- The top's static drop of 2.87% on one VSS rail of the north strip: the
  power grid's shapes in that window and the cells' power there (0.49 mW
  against 0.56 mW) match R24's, and the cause was not found.
- The lane's setup margin fell from +34.8 ps to +13.5 ps. The worst paths are
  the spine inputs, where three `HB4xp67` delay cells meet the FF hold need
  with about 126 ps and take about 380 ps at SS.
- The bank clock gates' outputs reach 41.8 to 43.9 ps of transition at SS
  (limit 50 ps), since an `ICGx1` drives the 2.3 fF input of its BUFx16f.
- The release record of R24 gives the top's tree stage 2,504 hold buffers,
  the last of its three repair passes; the record of R24's hold buffers
  counts 5,832.
- The causes of hold padding that the record of R24's hold buffers lists
  (scan order across clock leaves, the tree stage's margin and its SS clock
  derate at FF, the SRAM views' flat 50 ps hold) were not acted on.
- Power left after the gates: the specification's per-macro power, 6.0 mW a
  lane and 11.5 mW at the top, which sign-off adds at full clock whatever the
  activity, so no change to the design can remove it; the compute clock
  gate, open on 99% of the workload's cycles; and the ungated registers of
  the parser, distributor and factor processor, about 3.4 mW with their
  clock branches in R24 (power account of release 1.1).
- `duplicates` pairs the SRAM gate's placement with the top's tap centring
  (both centre a group of pins), and the gate instances of the bank and
  header wrappers. The wrappers are alike by design, since each wrapper
  holds its own gate.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. CI calls:

    make ci

It runs the model's self-tests, the four-state reset run, the function checks
of `signoff` (lock, design, bench, mutants and coverage) at both levels, the
flow through placement of the lane and the top (the top on early lane views
from the placed lane) with the flow and floorplan checks, and the early
sign-off runs of both levels. It takes about 17 minutes (16 min 48 s on 71e2095). Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on the lane beside the top's build and then on the top (`--record`), and every own check; `make signoff-summary` lists the verdicts |
| `make lane-final`, `make top-final` | a level to GDS: clock tree, global and detailed route, ECO rounds, threshold-voltage ECO, fill, extraction, GDS |
| `make lane-views` | the lane's abstract and Liberty views at SS, TT and FF, from the routed lane, one corner a session |
| `make handoff` | under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of both levels; SDC by mode (func, shift) and corner (SS, FF), each read back on the netlist and SPEF (`make handoff-sdc`), with the clocks that reach each register counted (`make handoff-clocks`); the derate and limit scripts; the SEQ Liberty copies for shift mode; aging timing reports and clock-layer reports (`make handoff-reports`) |
| `make flat-timing hier-clock lane-inputs slvt-share utilization-check` | the hierarchy checks on the final databases |
| `make view-outputs` | clock to output of both levels' views against flat timing, at SS and FF (run by `make handoff`) |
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
