Clock across the hierarchy and the rebuild R13
==============================================

Runs R12 to R14 and probes Q1 and Q2 follow run R11 (see the record of the
top's clock balance, runs R10B and R11). R11 signed off the lane and left the
top at SIGNOFF OPEN on the workload goal alone, with two of the project's own
checks failing: the clock across the hierarchy at SS (gclk skew 100.2 ps
against 100 ps) and the top's clock-layer share (79.0% against 90%). Every
run here started from an empty build folder on a new machine.

Cause of the hierarchy skew
---------------------------

On R11 the lanes' earliest register came at 420.7 ps across the hierarchy
and the top's latest register at 520.9 ps, while the top's own registers
began at 440.9 ps. Two things kept them apart:

- The lane's banks came last inside the lane. Each bank clock pin is hung on
  the nearest register leaf after the tree is built and given a buffer of its
  own in the first ECO round; that buffer hung on the leaf, one level below
  the registers it shares the leaf with. A probe of run R12's routed lane
  (the flow at 1f423d3) at SS, from the lane's clock pin::

    registers and banks   6390 sinks   312.7 to 399.0 ps   (86.3 ps)
    banks                    4 sinks   358.0, 382.3, 389.6, 399.0 ps

- The top's clock balance delays only early top trees; the lanes themselves
  were never moved, so with the lanes' own span near 100 ps there was no
  room left for the top.

Fix (41b2ad0)
-------------

- The bank's buffer now hangs on the net that feeds the leaf's driver, one
  level up, where the driver is a buffer (``split_macro_clock_pins 1`` in the
  lane's ECO rounds; the top's SRAMs keep theirs from its tree stage).
- The lane's finishing stage reads the SDC again on its extracted wires and
  writes its clock window (``6_final_clock.txt``: the gclk line over every
  register and bank, the clock port's own arrival, and the banks alone).
- The top's clock balance reads that window, adds it to each lane pin's
  arrival, and puts BUFx2 buffers ahead of the lanes' root buffer while the
  lanes' earliest register lies more than 85 ps ahead of the top's latest
  gclk sink and their latest sink stays 20 ps short of it. A buffer that
  would take the worst setup slack at SS under 8 ps, and lower than before,
  is taken out again.
- The finishing stage's own timing report now reads the SDC after
  extraction, as sign-off does.

Run R13: one ``make signoff`` from a clean checkout
---------------------------------------------------

A fresh clone of 41b2ad0, with ``build`` a link to an empty folder, ran
``make signoff`` with eight stage threads, from 02:53 to 06:18 (3 h 25 min,
beside runs R12 and R14 and a CI check on the same 15 cores).

Lane. The first ECO round hung three banks on far-end buffer nets and one on
a branch net; after its full route it read -27.6 ps of setup at SS and
-3.3 ps of hold at FF, which the next two rounds cleared. Flow extraction at
the end (SDC read after the wires): setup +34.6 ps at SS, hold +5.4 ps at
FF. Clock window at SS from the clock pin::

  registers and banks   6390 sinks   315.8 to 386.0 ps   (70.2 ps)
  banks                    4 sinks   335.2, 359.9, 369.3, 379.9 ps

Sign-off SO20: **SIGNOFF PASS**, 26 checks; setup +33.8 ps, hold +9.8 ps (FF),
clock skew 70.2 ps, latency 350.9 ps, clock slew 31.1 ps, IR 0.59%,
26.98 mW, 55,581 cells.

Top. The tree stage's lane loop ended at a lead of 344.4 ps against 340.9
ps. The global route read -3.6 ps of setup at SS (``scan_in[53]`` into
``u_lane3``); the threshold-voltage stage swapped six hold buffers on the
input FIFO's port paths. The finishing stage's clock balance::

  clock_balance: lane sinks 315.8 to 386.0 ps after its clock pin at SS
  clock_balance: lanes 435.7 to 508.1 ps at SS, top's latest sink 532.6 ps, floor 447.6 ps
  clock_balance: lanes delayed by lane_clock_balance_0, worst setup 4.3 ps (4.3 ps before)
  clock_balance: lanes 453.2 to 525.7 ps at SS, top's latest sink 532.6 ps, floor 447.6 ps
  clock_balance: round 0, flag gate 2 and queue gates 0, 1 and 2 delayed
  clock_balance: round 1, capture gate and east tap delayed
  clock_balance: 7 delay buffers, registers now 448.2 to 515.1 ps, latest sink 526.3 ps

The hold ECO then added or resized 74 cells and routed 145 nets again. Flow
extraction at the end: setup +4.3 ps, hold +14.0 ps at SS, hold +7.3 ps at FF.
Sign-off SO21: **SIGNOFF OPEN**, 27 checks passed (setup +3.3 ps at SS on
``in_data[144]`` into the input FIFO's port register, hold +9.0 ps,
electrical, DRC, LVS, IR 0.79%, clocks: skew 65.8 ps, latency 475.0 ps, clock
slew 36.7 ps), the workload goal open on its pending row; 157.94 mW, 39,087
cells.

Own checks in the same ``make signoff``: four-state run, scan shift, flow and
floorplan checks of both levels, SLVT share (9.8% lane, 12.1% top),
utilization (lane 62.4%, top 81.0%), flat timing and the clock across the
hierarchy pass; the lane's clock-layer share passes (90.5%); the top's fails
(79.8%). Flat timing: setup +10.7 ps and hold +3.8 ps at SS, hold +2.9 ps at
FF, ports included; register to register setup +14.6 ps, hold +18.5 ps at SS
and +8.7 ps at FF; lane clock pins within 3.9 ps. The clock across the
hierarchy at SS::

  gclk top flops        4613 sinks  min  448.4  max  514.2  mean  475.0 ps
  gclk top SRAMs           7 sinks  min  504.6  max  525.3  mean  515.3 ps
  gclk u_lane0 SRAMs       4 sinks  min  460.4  max  505.1  mean  486.2 ps
  gclk u_lane0 flops    6386 sinks  min  440.9  max  511.2  mean  476.1 ps
  gclk u_lane3 flops    6386 sinks  min  437.0  max  507.3  mean  472.1 ps
  gclk all  30180 sinks  min  437.0  max  525.3  mean  474.0 ps  skew   88.4 ps (limit 100)

At FF the skew is 61.4 ps. ``make handoff`` and ``make pictures`` ran on R13
afterwards.

The top's clock layers: R14 and probes Q1 and Q2
------------------------------------------------

Probe Q1 routed R12's top tree globally in a session of its own and measured
the trunk nets' guides (the nets above the leaf buffers) after each step of
the global-route stage: 88.4% on M6-M7 after the first route, 88.8% after the
repairs and incremental routes, with ``gclk_trunk`` (162 um) now wholly on
M4, and 92.2% after a full route of the repaired placement. Run R14 (5076414)
took R13's lane and top tree and routed the top with such a full route at the
end of the stage, and with the clock balance's nets routed globally with only
M6 and M7 open. It was stopped after the detailed route; the change was taken
out (b50fddf)::

  trunk share on M6-M7        R13 (41b2ad0)   R14 (5076414)
  global-route guides             88.9%           88.6%
  after the detailed route        79.8%           80.3%
  final database                  79.8%           (not run)

The detailed router takes most of the share: in R13, M7 fell from 1,590 um in
the guides to 1,255 um of wire, and M2 to M5 rose by 500 um. R13's finishing
stage lost nothing. Probe Q2 reopened R14's global route and marked every
trunk net for the incremental route (its driver pin disconnected and
connected again; in a second try, each driver moved in place) with only M6
and M7 open: the router took no net up again, and the share stayed where it
was. No fix for the top's clock layers is in the flow.

Probe Q3 listed the trunk nets of R13's and R14's detailed routes by the wire
they carry below M6. Of R13's 1,152 um below M6, 238 um lie on nets shorter
than 20 um (pin access), and the largest are::

  gclk_trunk                        161.9 um, all but 2 um on M4 (R14 the same)
  clknet_0_u_input_fifo.port_clk    104.6 um, 66.1 um on M3
  west-tap branch nets              M5 in place of M7 for their vertical runs
  queue-gate and capture-gate nets  M5 in place of M7 for their vertical runs

``gclk_trunk`` runs east-west along the north strip, at y = 135 um from its
root at x = 361 um to two clusters of strip repeaters at x = 281 and 440 um
(R13's tree database; the net is typed CLOCK and has no non-default rule).
M6 is the only horizontal layer of the two clock layers, and the strip's port
nets also run along it; whether they fill M6 there was not measured. The
first global route of probe Q1 put the trunk on M6, and both the incremental
and the full routes after the repairs put it on M4. The
next steps are to find what fills M6 along the strip after the repairs, and
why the vertical runs take M5 where M7 is open.

What was not run
----------------

R12 was stopped at the top's global route, and R14 after the top's detailed
route; neither was signed off. The CI entry point ran on a clean clone of
b50fddf (the flow of 41b2ad0) with an empty HOME and passed.
