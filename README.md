# Kura-TES

Kura-TES is the tessellation domain and attribute evaluator of an automotive
cockpit GPU. It takes patches from the shader cluster on one 256-bit stream
(`sclk`, 1.1 GHz), generates their domain points, evaluates each point's
attributes as cubic Bézier sums in FP32 on four lanes, and sends the points in
order to primitive setup on a second 256-bit stream (`gclk`, 0.9 GHz). It is
built for ASAP7 under long-life derates as a top level (`kura_tes`) with four
copies of one hardened lane partition (`kura_lane`).

![Routed top level, run R43](runs/kura_tes_route.png)

## Status: not signed off at the current commit: the lane signs off in the clean run R49, the top only in trial C6

The specification limits clock nets to 50 ps, and the SDC holds every pin
that a clock reaches to that limit. The flow and sign-off judged it only at
the registers' and SRAMs' clock pins, so the last sign-off, the clean run
R43 of commit 64e5014 (SIGNOFF PASS at both levels, SO81 to SO84), left
clock-path pins over it. The own check `make electrical` finds them on run
R44, a clean build of the same design: 103 pins of the lane and 63 of the
top at SS, up to 73.77 ps (record of the clock-path slew runs R44 to R47
under `runs/`). The finishing stage of both levels now repairs clock-path
slew (physical design notes, "Routing and ECO").

Two clean `make signoff` runs of that flow have been made, and neither
built the top (record of the clean runs R48 and R49):

- R48 (commit 77a49e6) stopped in the top's finishing stage on a clock net
  with one sink, which the split could not halve. Commit 234d5ca leaves
  such nets whole.
- R49 (commit 234d5ca) signed the lane off and stopped in the top's
  finishing stage on a router fault (DRT-1231, a flop's scan input with no
  access point), so neither the top's sign-off nor any own check ran.

`kura_lane` at the current commit is R49's lane: **SIGNOFF PASS** (SO87,
and SO88 with the release bars), 19.82 mW against 22.0 mW, setup +10.6 ps
and hold +7.9 ps, clock skew 55.5 ps, latency 344.0 ps, IR drop 0.46%.
Commits after 234d5ca change the lane's finishing-stage scripts only
behind settings that the lane does not set. `make electrical` leaves 3
clock-path pins over 50 ps at SS in each mode, up to 50.83 ps, and none at
TT or FF.

`kura_tes` was measured only in trials that ran the top's finishing stage
again on R49's databases (C4 to C6 in the same record):

- C4 (commit f5c8416, new cells legalized with a site of padding) routed
  past the fault, and sign-off failed on setup (-4.25 ps at SS on an sclk
  scan hop) and on the sclk port window (one register 56.2 ps after the
  mean, against 45.45 ps), after the clock slew edits had upsized and
  split the sclk trunk.
- C5 (commit 7a50ff8, setup repaired to 10 ps in each hold round) met setup
  (+13.9 ps) and failed on the sclk port window again and on two
  scan-enable nets at 96.2 ps against 90 ps.
- C6 (commit 1c3ee0f, the trunk roots, repeaters and taps kept as built):
  **SIGNOFF PASS** (SO91, 28 checks): 101.52 mW for the top with its lanes
  against 125.0 mW, setup +16.1 ps and hold +6.8 ps, clock skew 66.5 ps,
  latency 446.8 ps, sclk port skew 43.6 ps against 45.45 ps. All own
  checks on C6 with R49's lane pass except `make electrical`: the lane's 3
  pins, and at the top 9 trunk repeater inputs
  over 50 ps at SS (up to 69.69 ps), 7 at TT and 7 at FF. Flat timing
  reads setup +17.3 ps and hold +16.5 ps at SS and +6.8 ps at FF; the gclk
  skew across the hierarchy is 94.8 ps at SS against 100 ps.
- Commit 2ff42dd gives the scan shift simulation models of `ICGx2` to
  `ICGx5`, which the finishing stage's clock gate ladder places; without
  them the check failed on C6's netlists. The commits after it change
  documents, records and a comment only.

No clean `make signoff` of the current commit has run, so by the project's
definition the design is not signed off at this commit. R43's results below
stand for commit 64e5014, apart from the clock-path limit, which R43's
design misses. It is not declared a numbered release; release 1.2 (below)
remains the last.

Since release 1.2, commit 51e1f47 changes the RTL of both levels so that a
shared edge's position takes its order from attribute 0 alone
(specification, "Shared edges"). Commit 1006e73 has the top's layout stages
read the gclk inputs' late budgets 25 ps tighter, since flat timing counts
them from a reference 19.0 ps later than the top's own (physical design
notes, "Port budgets"; review row P13). Commits 48d57d8 to 3ed9386 add four
edits to the top's finishing stage (physical design notes, "Routing and
ECO"; record of trials T5 to T7 and sign-off runs R40 and R41): slow signal
nets get a stronger driver on the extracted wires, slow clock leaf nets are
split as in the lane, a gclk tap whose registers lie over 45 ps after the
mean loses a balance buffer, and a second hold round runs on the extracted
wires of the first.

## Release 1.2, commit a1952ce, release run R32

Release 1.2 is commit a1952ce. Run R32 built both levels from a clean
checkout of it in one uninterrupted `make signoff` (2 h 38 min at eight
stage threads), signed both off with the power goals met (lane 19.80 mW,
top 101.32 mW with its lanes), and ran `make handoff`; run R33, a second
clean build, was byte-identical (record of the release run R32).

Release 1.2 gates every SRAM clock by its access, to bring power under the
specification's goals of 22.0 mW a lane and 125.0 mW for the block. The
kit's SRAM views charge every edge of a macro clock pin, accessed or not,
and in R24 those edges took 9.7 mW of a lane's 27.0 mW and 28.8 mW of the
top's own 50.1 mW, while a bank is accessed on a quarter of the cycles, each
output macro on a sixth and the FIFO and header queue on under 1% (power
account of release 1.1). Each SRAM wrapper now holds a clock gate enabled by
the macro's own access (commit f5ac682). The tree stage places each gate
beside its SRAM's pins, drives them through clock buffers and hangs the gate
on the tree level that brings the pins to its registers' arrival, and every
hold repair uses the kit's delay cells. The function at the ports, the
outline and every other target are unchanged, and the bench that measured
release 1.1 passes unedited.

The first release attempt, R30 of fea77ed, signed the lane off and failed at
the top on three items (record of release attempt R30). Commit a1952ce
mends each at its cause:

- Setup into lane 3's scan input (-2.0 ps at sign-off, -38.6 ps flat): the
  path ran 277 um from the scan port to the lane's scan pin and through the
  lane's two hold delay cells within the port's budget. Each lane chain's
  input now takes a stage flop beside the scan ports (review row P10), so a
  lane chain is one cycle longer at the top.
- Static drop of 2.87% on one rail of the north strip: the grid's straps
  stop at the lanes' halo, so the rail on its edge was fed only from the
  channels. The rows now keep one row more of halo (P11).
- The lanes' clock pins 26.6 ps apart in flat timing: the west feed and pair
  nets of the lane tree took neighbouring tracks. They now keep four times
  the spacing (P12).
- The crossing list names the FIFO's merged Gray bit (71e2095, run X1).

| Figure | R24 (release 1.1) | R32 (release 1.2) |
|---|---|---|
| Lane power on the workload, TT | 26.99 mW | 19.80 mW |
| Top with its lanes | 158.00 mW | 101.32 mW |
| Lane power by kind: internal, switching, leakage (Liberty) | 17.15, 3.20, 0.64 mW | 9.95, 3.22, 0.63 mW |
| Lane by group: clock, sequential, combinational, SRAMs | 3.68, 4.52, 2.54, 16.24 mW | 3.82, 4.52, 2.45, 9.00 mW |
| Top's own by kind: internal, switching, leakage (Liberty) | 35.24, 2.31, 1.00 mW | 7.46, 2.18, 0.99 mW |
| Top's own by group: clock, sequential, combinational, SRAMs | 4.27, 4.08, 0.49, 41.21 mW | 4.12, 4.14, 0.40, 13.47 mW |
| Lane setup and hold | +34.8 ps, +8.9 ps | +13.5 ps, +10.2 ps |
| Top setup and hold | +18.0 ps, +8.8 ps | +17.5 ps, +8.8 ps |
| Lane skew, latency, port skew | 61.0, 352.9, 31.2 ps | 52.2, 340.0, 29.0 ps |
| Static IR drop (lane, top) | 0.57%, 0.74% | 0.39%, 0.43% |
| Hold buffers in the final netlists (lane, top) | 8,048, 7,468 | 3,684, 3,068 |
| Placed cells (lane, top) | 55,663, 38,983 | 51,553, 35,187 |

The SRAM groups include the specification's per-macro power, 6.0 mW a lane
and 11.5 mW at the top, which sign-off adds at full clock whatever the
activity; the kinds leave it out. The top's total counts each lane at the
lane's own figure.

Release 1.1 is commit b2267dd with release run R24 (record of the release
run R24), and release 1.0 is commit 8359e61 with release run R22; each stays
buildable from its commit.

The RTL changed last at commit 51e1f47, for the order of a shared edge's
position sum, with the failing `shared_edges` pairs as its reason; before
that at a1952ce, for the lane chains' scan input stage, with sign-off's
setup miss on R30 (SO47) as its reason, and at f5ac682 for the SRAM clock
gates. It is frozen there. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

## Targets and measured figures

Every figure comes from the clean run R43 (commit 64e5014): SO81 is its
lane sign-off and SO83 the top's, SO82 and SO84 the same levels with the
release bars, and the own checks (`make` targets) ran on its databases. The
clock-path slew row comes from R44, a clean build of R43's design, and from
the current flow's lane in the clean run R49 and its top in trial C6. SS is the slow corner with every derate
and the uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks (29 with the release bars) | SO81, SO82 |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks (30 with the release bars) | SO83, SO84 |
| Power on the workload | at most 22.0 mW a lane, 125.0 mW for the block | 19.68 mW a lane, 100.82 mW for the top with its lanes | SO81, SO83 |
| gclk period, lane | 1,111 ps, no setup or hold miss | setup +4.2 ps, hold +5.5 ps (all corners, both modes) | SO81 |
| gclk and sclk periods, top | 1,111 ps and 909 ps, no miss | setup +11.6 ps, hold +8.8 ps (all corners, both modes, on the lane views) | SO83 |
| Sustained workload | at most 16.4 cycles a point | 11.42 cycles a point at one unit a lane | SO81, SO83 |
| Die area | 16,994 um2 (lane), 98,561 um2 (top) | 16,939.9 um2, 98,560.8 um2 | SO81, SO83 |
| Lane clock tree | skew 100 ps, insertion 600 ps, clock slew 50 ps | skew 69.4 ps, latency 337.0 ps, clock slew 23.8 ps | SO81 |
| Top clock trees | skew 100 ps, insertion 600 ps, clock slew 50 ps; port registers within 5% of the period of the mean | skew 51.9 ps, latency 445.2 ps, clock slew 22.7 ps at the clock pins (TT); gclk port skew 35.0 ps at SS against 55.55 ps | SO83 |
| Clock-path slew | 50 ps at every pin that a clock reaches, in each mode and corner | R44 (R43's design): 103 lane pins over at SS (up to 73.77 ps), 39 at TT, 23 at FF; 63 top pins at SS (up to 66.93 ps), 16 at TT, 12 at FF. Current flow: lane 3 pins at SS (up to 50.83 ps), none at TT or FF (R49); top 9 pins at SS (up to 69.69 ps), 7 at TT, 7 at FF on trial C6 | `make electrical` on R44, R49 and C6 |
| Clock across the hierarchy | skew 100 ps a domain, insertion 600 ps | gclk skew 76.5 ps at SS (412.0 to 488.5 ps) and 54.7 ps at FF; sclk skew 48.0 ps at SS and 34.5 ps at FF | `make hier-clock` on R43 |
| Flat timing, both netlists | no miss | PASS: setup +12.1 ps at SS on the scan input of `u_output_buffer.g_flag_group[6].high_flags[8]` (func mode); hold +16.2 ps at SS and +5.5 ps at FF; lane clock pins within 1.4 ps at SS and 1.0 ps at FF (limit 10 ps) | `make flat-timing` on R43 |
| Lanes' inputs, views against flat | views above flat by at most 5 ps | views below flat at every input: by 6.2 to 14.9 ps at SS and 3.6 to 6.2 ps at FF | `make lane-inputs` on R43 |
| Views' outputs against flat | no view kinder than flat | PASS: largest excess 0.1 ps (lane spine hold at SS), the top's `out_*` setup at SS -2.2 ps with its late guard at 8 ps; R39 had failed by 1.2 ps with 6 ps | `make view-outputs` on R43 |
| Shift mode | every register timed | no register without a clock in any hand-off SDC session of either level (5,008 registers at the top in shift mode); all eight SDCs read back with PASS | `make handoff` on R43 |
| Repeatable build | two clean builds equal | R37 and R38 (1006e73) equal at both levels: final netlist, DEF, SDC and threshold-voltage list, and SPEF apart from its date line. R43 against R41 (build files of 3ed9386): the lane equal in the same files, the top equal in its netlist, DEF, threshold-voltage list and SPEF, its SDC the same lines with the FIFO SRAM's two derate lines in another place; R43's top SDC equals trial T7's | R37, R38, R43, R41, T7 |
| Clock wire above the leaves | 90% on M5-M6 (lane), M6-M7 (top) | 93.5% of 5,763 um (lane), 92.3% of 6,145 um (top) | `make lane-clock-layers top-clock-layers` on R43 |
| Static IR drop | 1.5% (lane), 1.0% (top) | 0.54% (lane), 0.74% (top) | SO81, SO83 |
| SLVT share | at most 25% of cells | 10.2% (lane), 9.9% (top) | `make slvt-share` on R43 |
| Cells | planned 27,000 (lane), 15,000 (top) | 40,758 and 25,252 after synthesis; 51,528 and 34,793 placed and routed | SO81, SO83 |
| Utilization | 54% at the lane's floorplan | lane 61.3% routed; top 80.6% with the lanes | P3; `make utilization-check` on R43 |
| Die aspect and channels | 5:1, channels at most 12 um | 702.00 x 140.40 um, channels 10.8 um | P4; `make utilization-check` on R43 |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% of lines and branches | every item passes; 28 of 30 and 18 of 20 (top), 29 of 30 and 18 of 20 (lane); lines 99.1% and 99.5% | SO81, SO83 |
| Scan | chains of at most 500 flops, shifted through | 14 chains a lane (456 to 457 flops), 67 at the top (up to 464) with a stage flop ahead of each lane chain, all shift through | `make scan-sim` on R43 |

## What is closed and what is open

Closed: the specification, interface description and integration notes; the
bit-exact reference model; the RTL at its chosen size, with every SRAM clock
gated by its access and a shared edge's position summed in an order that only
its position control points decide; the bench with its runs, mutants and coverage;
constraints by mode and corner with the derate and limit scripts; both levels
to GDS and SIGNOFF PASS with the power goals under the RTL-freeze limits in
one clean `make signoff` (run R43) and flat timing across both (with the gaps
listed below); a clean build that repeats byte for byte at both levels (R37
and R38); the lane views with the lane's
own derates in their check arcs, the top's pin slew on their clock port
(probe Q12) and early and guarded clock-to-output arcs, so that no view reads
kinder than flat timing beyond 0.5 ps (runs V1 to V5, R32); the top's views at its clock
ports' driven slew; the lane clock window read from the views; shift-mode
timing of every register in the own sessions and the hand-off (runs H1 to
H5, R36, R43); and the hand-off items of `make handoff`: views, SDC by mode and
corner read back, clock sinks by SDC, views against flat timing, derate and
limit scripts, SEQ Liberty copies, aging timing reports and clock-layer
reports. Each own check was seen to fail on a bad input (record of the own
checks under `runs/`).

Open, each with its figure and cause:

- The top's finishing stage makes five kinds of edit after the route
  (clock balance and tap trims, clock net splits, clock port buffers,
  driver upsizing, two hold rounds). Its first hold round repairs before
  its clock edits are routed, and on R37's databases that left a 3.7 ps
  hold miss at FF that the second round mended (T5, T6). The second round's
  own new cells are repaired on unrouted nets too, and sign-off is the
  judge.
- Flat timing's setup margin is +12.1 ps at SS (R43, a scan input path behind
  46 repeaters in func mode). The top's flow margin of 25 ps on the
  gclk inputs covers the 19.0 ps between the two port-budget references
  measured on R36.
- The lane's margins were thin on R43: setup +4.2 ps and hold +5.5 ps at
  sign-off (SO81, as since SO63), against +13.5 ps and +10.2 ps in R32. On
  the current flow they read +10.6 ps and +7.9 ps (SO86). The finishing stage's split
  of one leaf net brought the spine registers' clock 23 ps earlier at SS,
  their inputs keep three `HB4xp67` delay cells for FF hold (about 380 ps
  at SS), and setup was recovered only by moving 70 cells to faster
  flavours.
- Hold at the top is +8.8 ps at FF (SO83), against the 8 ps uncertainty
  already in the figure; flat timing reads +5.5 ps at FF, inside lane 0's
  result unit.
- On trial C6 the gclk skew across the hierarchy reads 94.8 ps at SS
  (407.8 to 502.6 ps) against 100 ps, where R43 read 76.5 ps, and the sclk
  port registers sit 43.6 ps from their mean against 45.45 ps at sign-off.
  The top's trunk keeps the tree stage's drive, and its repeaters' inputs
  are the top's clock-path slew misses.
- The lane still places its scan pins at the east end of its north edge and
  holds each scan input with two `HB4xp67` cells (235 ps at SS), behind the
  top's stage flops.
- Clock-path slew, known issues under the names that `make electrical`
  gives them (records of the clock-path slew runs R44 to R47 and of the
  clean runs R48 and R49):
  - `kura_lane:electrical:slew/func/SS` and
    `kura_lane:electrical:slew/shift/SS`: 3 pins over 50 ps in the clean
    run R49, worst `clkbuf_0_u_result.g_entry[1].entry_clk_split/A` at
    50.83 ps. The second hold round split the net behind the result entry
    gate 1 and moved the gate from `ICGx2` to `ICGx3`, which drives the two
    `BUFx24` too slowly, since the round reads the gate's net on its old
    wires, without the new input.
  - `kura_tes:electrical:slew/func/SS`, `slew/func/TT`, `slew/func/FF` and
    the same three in shift mode: 9, 7 and 7 pins over 50 ps on trial C6
    (no clean run of the top has ended), worst `gclk_strip_2_repeater_1/A`
    at 69.69 ps at SS and 64.37 ps at FF. All are inputs of the top's trunk
    repeaters: the four fed by the gclk trunk root (69.57 to 69.69 ps at
    SS), three sclk ones (up to 53.74 ps) and two on the east gclk trunk
    (up to 52.13 ps). The finishing stage keeps the trunk as built, since
    upsizing and splitting the sclk trunk root there (C4, 3 pins, worst
    67.95 ps) put an sclk port register outside sign-off's port window; the
    trunk's drive has to come from the tree stage instead.
  - R43's design, the last one signed off, misses the limit at both levels
    in every mode and corner: `kura_lane:electrical:slew/func/SS`,
    `slew/func/TT`, `slew/func/FF` and the same in shift mode with 103, 39
    and 23 pins (worst 73.77 ps), and `kura_tes:electrical:slew/...` with
    63, 16 and 12 pins (worst 66.93 ps), measured on R44.
- The finishing stage's clock slew edits change the trees after the route
  and before the hold repair of the same round: at both levels the first
  round buffers a slow clock port, splits and upsizes, and the second
  splits and upsizes again on the first's extracted wires. A round's own
  edits are routed only after its hold repair, and nothing checks the
  second round's edits but sign-off. A third round that made no clock edit
  was tried (R46, R47) and taken out: its setup repair stopped on RSZ-0074
  in the incremental route, and skipping it dropped the router's patches.
- The view guards (3 ps early on the lanes' outputs, up to 6 ps late on the
  lanes' and 15 ps on the top's) are set from the excess measured on R22's
  databases (V2, V5). Their causes are known only in part: at FF the clock
  cells' capture-aging derate, which a view derated as data cannot follow,
  and the short wires inside the lane that flat timing leaves out. The
  top's views assume its clock ports driven at the slew of a `BUFx4` (29 and
  21 ps at SS); a slower clock at the chip level needs flat timing.
- `make view-outputs` passed on R32 at the edge of its 0.5 ps tolerance
  (the top's `out_*` setup at SS, 893.0 ps on the view against 893.5 ps
  flat), and failed on R39's hand-off: the top's `out_*` at SS read 1.2 ps
  kinder on the view than flat. The top's late view guard at SS rose from
  6 to 8 ps for it, and on R43 that group reads 2.2 ps
  pessimistic.
- The intermediate databases from the global-route stage on differ as files
  between two builds, while their logs and the final files are equal (R24
  and R25).
- Power left after the gates: the specification's per-macro power, 6.0 mW a
  lane and 11.5 mW at the top, which sign-off adds at full clock whatever the
  activity, so no change to the design can remove it; the compute clock
  gate, open on 99% of the workload's cycles; the ungated registers of the
  parser, distributor and factor processor, about 3.4 mW with their clock
  branches in R24 (power account of release 1.1); and the 56 scan input
  stages, clocked on every cycle.
- The causes of hold padding that the record of R24's hold buffers lists
  (scan order across clock leaves, the tree stage's margin and its SS clock
  derate at FF, the SRAM views' flat 50 ps hold) were not acted on. The
  release record of R24 gives the top's tree stage 2,504 hold buffers, the
  last of its three repair passes; the record of R24's hold buffers counts
  5,832.
- Some surviving mutants are reached by no port-level test. They are listed,
  with the reasons, in the record of the function checks under `runs/`.
- `duplicates` finds the four lane instances of `kura_tes` written out by
  hand, where a generate loop would serve; they are left, since the bench,
  the flow and the sign-off configuration use the instance names. It also
  pairs the corner library loading of the views, hand-off SDC, read-back and
  hand-off clock scripts, a few clock-buffer steps of the upsizing script
  and the ECO rounds, the design loading of the views-against-flat and
  lane-inputs checks and their two comparison scripts, the SRAM gate's
  placement with the top's tap centring, and the gate instances of the bank
  and header wrappers. They were left apart, since a shared script restarts
  the stages of both levels, and the wrappers are alike by design.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. CI calls:

    make ci

It runs the model's self-tests, the four-state reset run, the lane testbench
at one, two and three multiply-add units (`make ci-unit`, 52 s), the function
checks of `signoff` (lock, design, bench, mutants and coverage) at both levels,
the flow through placement of the lane and the top (the top on early lane views
from the placed lane) with the flow and floorplan checks, and the early
sign-off runs of both levels. It takes about 17 minutes on an idle machine:
15 min 26 s on 5812b51, before the lane testbench (52 s) was added, and
26 min 10 s on b01089d beside two layout runs, and 24 min 5 s on 1c3ee0f
beside two sign-off runs and the own checks. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on the lane beside the top's build and then on the top (`--record`), and every own check; `make signoff-summary` lists the verdicts |
| `make lane-final`, `make top-final` | a level to GDS: clock tree, global and detailed route, ECO rounds, threshold-voltage ECO, fill, extraction, GDS |
| `make lane-views` | the lane's abstract and Liberty views at SS, TT and FF, from the routed lane, one corner a session |
| `make handoff` | under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of both levels; SDC by mode (func, shift) and corner (SS, FF), each read back on the netlist and SPEF (`make handoff-sdc`), with the clocks that reach each register counted (`make handoff-clocks`); the derate and limit scripts; the SEQ Liberty copies for shift mode; aging timing reports and clock-layer reports (`make handoff-reports`) |
| `make flat-timing hier-clock lane-inputs slvt-share utilization-check` | the hierarchy checks on the final databases |
| `make electrical` | slew, capacitance and fanout of both levels' final netlists and SPEF in each mode (func, shift) and corner (SS, TT, FF), one session each, with every pin that a clock reaches held to the SDC's clock-path limit of 50 ps as well as the timer's own rules |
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
