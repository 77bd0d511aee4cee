# Kura-TES

Kura-TES is the tessellation domain and attribute evaluator of an automotive
cockpit GPU. It takes patches from the shader cluster on one 256-bit stream
(`sclk`, 1.1 GHz), generates their domain points, evaluates each point's
attributes as cubic Bézier sums in FP32 on four lanes, and sends the points in
order to primitive setup on a second 256-bit stream (`gclk`, 0.9 GHz). It is
built for ASAP7 under long-life derates as a top level (`kura_tes`) with four
copies of one hardened lane partition (`kura_lane`).

![Routed top level, run R22](runs/kura_tes_route.png)

## Status: release 1.0, commit 8359e61, release run R22

Release 1.0 is commit 8359e61. Run R22 built both levels from a clean
checkout of it in one uninterrupted `make signoff` (3 h 2 min at eight stage
threads), then ran `signoff run --release` at both levels and
`make handoff` (record of the release run R22 under `runs/`).

- `kura_lane`: **SIGNOFF PASS** (SO37, 28 checks; SO38 with the release bars,
  29 checks).
- `kura_tes`: **SIGNOFF PASS** (SO39, 29 checks, the workload goal of 16.4
  cycles a point and the die-area goal among them; SO40 with the release
  bars, 30 checks).
- Every project check passes on R22, and `make handoff` wrote every
  hand-off item, its eight SDCs read back with PASS.

Release 1.1 is in preparation and not declared. It changes the flow after
8359e61 at three points: the cell mirroring runs in a session of its own,
so that clean builds repeat (probes Q15 to Q18); the own timing sessions read
the clock gates' Liberty as sign-off does, so that shift mode times every
register (runs H1 to H5); and the views carry early and guarded
clock-to-output arcs, so that no view reads kinder than flat timing (runs V1
to V5). The figures below are release 1.0's until its release run.

The RTL is frozen at commit fe7962b, the last commit that changed `rtl/`.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured figures

Every figure comes from the release run R22 of commit 8359e61. SO37 and
SO39 are its sign-off runs, and the own checks (`make` targets) ran on its
databases. SS is the slow corner with every derate and the uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks (29 with the release bars) | SO37, SO38 on R22 |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks (30 with the release bars) | SO39, SO40 on R22 |
| gclk period, lane | 1,111 ps, no setup or hold miss | setup +38.1 ps, hold +7.4 ps (all corners, both modes) | SO37 on R22 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no miss | setup +33.2 ps, hold +8.6 ps (all corners, both modes, on the lane views) | SO39 on R22 |
| Sustained workload | at most 16.4 cycles a point | 11.42 cycles a point at one unit a lane | SO37, SO39 on R22 |
| Die area | 16,994 um2 (lane), 98,561 um2 (top) | 16,994 um2, 98,560.8 um2 | SO37, SO39 on R22 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 64.8 ps, latency 355.0 ps, clock slew 30.0 ps | SO37 on R22 |
| Top clock trees | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 62.5 ps, latency 466.8 ps, clock slew 28.5 ps | SO39 on R22 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 75.1 ps at SS (428.0 to 503.1 ps) and 53.1 ps at FF; sclk skew 34.6 ps at SS and 23.3 ps at FF | `make hier-clock` on R22 |
| Flat timing, both netlists | no miss | setup +22.5 ps and hold +9.6 ps at SS, hold +8.6 ps at FF; lane clock pins within 5.9 ps at SS (limit 10 ps) | `make flat-timing` on R22 |
| Lanes' inputs, views against flat | views above flat by at most 5 ps | 2.9 ps at SS, 2.5 ps at FF | `make lane-inputs` with early output arcs on R22's databases (V3) |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 94.2% of 5,291 um (lane), 93.5% of 5,974 um (top) | `make lane-clock-layers top-clock-layers` on R22 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.57% (lane), 0.68% (top) | SO37, SO39 on R22 |
| Power on the workload | | 27.00 mW a lane, 158.03 mW for the top with its lanes | SO37, SO39 on R22 |
| SLVT share | at most 25% of cells | 9.7% (lane), 12.1% (top) | `make slvt-share` on R22 |
| Cells | planned 27,000 (lane), 15,000 (top) | 41,022 and 24,959 after synthesis; 55,691 and 38,970 placed and routed | SO37, SO39 on R22 |
| Utilization | 54% at the lane's floorplan | lane 54.0% at the floorplan and 62.4% routed; top 81.0% with the lanes | P3; `make utilization-check` on R22 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4; `make utilization-check` on R22 |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% of lines and branches | every item passes; 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane); lines 99.1% and 99.5% | SO39, SO37 on R22 |
| Scan | chains of at most 500 flops, shifted through | 14 chains a lane, 67 at the top, all shift through | `make scan-sim` on R22 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size; the bench with its
runs, mutants and coverage; constraints by mode and corner with the derate
and limit scripts; both levels to GDS and SIGNOFF PASS under the RTL-freeze
limits in the release run R22; the lane views with the lane's own derates in
their check arcs and the top's pin slew on their clock port (probe Q12); the
lane clock window read from the views, within 2.4 ps of flat timing (R22);
the input stream's hold buffers left to the routed stages, which took its
setup from +6.8 ps (SO29) to +39.2 ps (R22's hand-off report); and the
hand-off items of `make handoff`: views, SDC by mode and corner read back,
derate and limit scripts, aging timing reports and clock-layer reports. Each
own check was seen to fail on a bad input (record of the own checks under
`runs/`).

Open, each with its figure and cause:

- The views now carry an early clock-to-output arc on every output, the
  top's views are written at its clock ports' driven slew, and every output
  arc carries a guard a corner; no view then reads kinder than flat timing on
  R22's databases (`make view-outputs`, run V5), and the lane pins' hold
  uncertainty is 13 ps instead of 25 ps (V3). The top has not been built on
  these views yet, which is left to the release run.
- Hold margins are thin at FF: +7.4 ps in the lane (SO37) and +8.6 ps at the
  top (SO39), each against the 8 ps uncertainty already in the figure. Flat
  timing reads +9.6 ps of hold at SS on `scan_in[62]`, where the top's
  sign-off reads +18.6 ps.
- In shift mode every register is timed. The sign-off command reads the
  kit's SEQ Liberty with the condition on the clock gates' GCLK arc removed,
  and every register row of its shift sessions on R22 is marked clocked: all
  6,390 of the lane (SO37: 6,386 `gclk` sinks and 4 SRAM clock pins) and all
  4,933 of the top (SO39: 4,613 `gclk` and 309 `sclk` sinks, 7 SRAM and 4
  lane clock pins), at SS and at FF. The project's own timing sessions now
  read copies made the same way (`make seq-liberty`), and a timing report
  fails on any register without a clock. On R22's databases no register is
  left without a clock in either mode (runs H2 and H4). R22's own hand-off
  predates this, so its shift reports leave 5,319 of the lane's registers
  untimed, and its shift SDCs take their reference pins from the clocked
  registers only.
- Two clean builds of release 1.0 gave two different lanes (R20 and R22
  against R21 and a build on a second machine), since the tree stage's cell
  mirroring broke ties by memory order. The mirroring now runs in a session
  of its own, and the tree stage gave one database in every probe (Q15 to
  Q18). Two clean builds side by side are still to be compared, in the
  release run of release 1.1.
- Some surviving mutants are reached by no port-level test. They are listed,
  with the reasons, in the record of the function checks under `runs/`.
- `duplicates` finds the four lane instances of `kura_tes` written out by
  hand, where a generate loop would serve; they are left, since the bench,
  the flow and the sign-off configuration use the instance names. It also
  pairs the corner library loading of the views, hand-off SDC and read-back
  scripts, and a few clock-buffer steps of the upsizing script and the ECO
  rounds; they were left apart, since a shared script restarts the stages of
  both levels.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. CI calls:

    make ci

It runs the model's self-tests, the four-state reset run, the function checks
of `signoff` (lock, design, bench, mutants and coverage) at both levels, the
flow through placement of the lane and the top (the top on early lane views
from the placed lane) with the flow and floorplan checks, and the early
sign-off runs of both levels. It takes about 15 minutes (13 min 35 s on a3492e1). Other targets:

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
