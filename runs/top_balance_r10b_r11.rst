Top clock balance and the rebuild R11
=====================================

Runs R10B and R11 follow run R10H2 (see the record of the lane's rebuild
from a clean checkout, runs R8 to R10). R10H2 signed off every check of the
top but the workload goal, and left three of the project's own checks
failing: the clock across the hierarchy at SS (gclk skew 117.9 ps against
100 ps), flat timing on port paths (hold -6.7 ps at SS) and the top's
clock-layer share (77.9% against 90%).

Cause of the hierarchy skew
---------------------------

A probe of every gclk sink of R10H2's top at SS, grouped by the tap or clock
gate above it, gave (arrival midway between early and late, ps)::

  one register on the level-1 net of queue gate 0   396.2
  queue gates 0 to 2 (48 leaves of 16)              418.0 to 437.1
  east tap (282 registers)                          424.0 to 438.5
  flag-group gates                                  440.6 to 445.7
  capture-clock gate                                455.6 to 462.3
  west tap (2207 registers)                         462.3 to 514.0
  strip taps 0 to 3                                 477.8 to 498.0
  SRAM clock pins of the west tap                   509.8 to 514.0

The lanes' own sinks spanned 418.3 to 510.3 ps. The tree stage balances the
taps and gate trees on placement estimates to within 8 ps; after the route
the gate trees came out 50 to 75 ps ahead of the strip taps.

Run R10B: clock balance on the routed top
-----------------------------------------

The finishing stage gained a clock balance ahead of the hold ECO, on the
same extracted wires: every tap or clock gate whose earliest gclk register
lies more than 85 ps ahead of the top's latest gclk sink (SRAMs included)
gets a BUFx2 delay buffer on its clock input, round by round, and a register
still ahead after that gets one on its own pin. R10B ran the new finishing
stage on R10's routed top in a trial folder, at the working tree of
b6e6dda::

  clock_balance: latest gclk sink 514.0 ps at SS, floor 429.0 ps, earliest register 396.2 ps
  clock_balance: round 0, gclk_east_tap (282 registers, 424.0 to 438.5 ps) delayed
  clock_balance: round 0, queue gates 0, 1 and 2 delayed
  clock_balance: round 1, queue gate 0 (256 registers, 414.7 to 446.9 ps) delayed
  clock_balance: 5 delay buffers, registers now 432.6 to 498.0 ps, latest sink 514.0 ps

With the hold ECO's 34 cells the router routed 65 nets again and cleared 43
markers in four iterations. The flow's extraction read setup +10.9 ps and
hold +26.4 ps at SS, hold +5.0 ps at FF. The hierarchy check then read 95.7
ps at SS (top flops 437.0 to 498.0 ps; the lanes' earliest register, 418.3
ps, is now the bound) and passed at FF; flat timing passed at both corners
(hold +0.3 ps at SS, +2.6 ps at FF, register to register +17.5 ps and
+8.6 ps). Sign-off SO14 on the trial folder passed every design check
(setup +9.9 ps, hold +8.6 ps, clocks, electrical, DRC, LVS, IR) but failed
levels and record: the folder linked R10's lane without the lane's own
sign-off run, so the lane's power was not counted (50.01 mW against 157.96
mW recorded). It was not recorded.

Run R11: both levels from a clean checkout
------------------------------------------

A fresh clone of aef8afe built the lane to GDS (``make signoff-lane``, eight
threads); the clone was then pulled to b6e6dda, whose changes reach only the
top's stages, and ``make signoff`` built the lane's views and the top. The
lane's files were identical to R10's through placement; its tree stage's
legalization differed by 0.2 um of wire length, and from there its route
and slacks differ by a few ps.

Lane: the first sign-off (SO15, stopped with the run below) and the one in
``make signoff`` (SO17) both read **SIGNOFF PASS**, 26 checks: setup +33.3
ps, hold +6.7 ps (FF), clock skew 69.6 ps, latency 352.8 ps, clock slew 30.4
ps, IR 0.58%, 27.00 mW, 55,815 cells.

Top, first finish (b6e6dda): the tree stage's lane loop ended one buffer
later than R10's (lead 348.4 ps against 333.3 ps), so the top's registers sat
later against the lanes. The global route read setup -25.3 ps at SS on
``out_ready`` to ``out_data[222]`` (R10: -7.6 ps); after the route -7.0 ps,
which the threshold-voltage stage's three swaps brought to +10.8 ps. The
clock balance found no tree to delay (earliest register 440.9 ps, floor 435.9
ps). Sign-off SO16, stopped before its DRC ended, failed clocks::

  clocks  slew/func/TT  60.388 ps (at most 50), u_output_buffer.slot_free$_SDFF_PN0_/CLK; 1 of 4922 pins over

The tree builder had hung ``slot_free`` on a branch net that drives seven
leaf buffers, 67.3 um from its BUFx24 driver; the next register so hung lay
5.6 um from its driver. The clock balance now gives any register on such a
net more than 30 um from the driver a BUFx2 of its own (4d5e769), and the
top's finishing stage was run again in the same folder by ``make signoff``
(R11, second finish).

Top, second finish (4d5e769): one branch buffer, no delay buffer, 20 hold
ECO cells, 40 nets routed again; the flow's extraction read setup +5.0 ps
and hold +16.3 ps at SS, hold +6.3 ps at FF.

Sign-off SO18 of the second finish failed only levels: it had started while
the lane's own sign-off in the same ``make signoff`` was still running, and
found no lane verdict on the GDS. ``make signoff`` now runs the top's
sign-off after the lane's. ``make signoff-top`` alone then gave SO19:
**SIGNOFF OPEN**, 27 checks passed (setup +3.6 ps at SS, hold +9.0 ps,
electrical, DRC, LVS, IR 0.62%, clocks: skew 80 ps, latency 468.8 ps, clock
slew 33.3 ps), the workload goal open; 157.96 mW, 39,047 cells.

Own checks on R11 (``make -k own-checks``): four-state run, scan shift,
flow and floorplan checks of both levels, SLVT share (9.7% lane, 11.8%
top), utilization (lane 62.5%, top 81.0%) and flat timing pass (hold +0.4
ps at SS and +2.6 ps at FF, ports included; register to register setup
+12.5 ps, hold +19.9 ps at SS and +6.7 ps at FF; lane clock pins within 2.4
ps). The lane's clock-layer share passes (91.5%); the top's fails (79.0%).
The clock across the hierarchy fails at SS by 0.2 ps::

  gclk top flops        4613 sinks  min  440.9  max  520.9  mean  468.8 ps
  gclk top SRAMs           7 sinks  min  495.8  max  512.4  mean  501.8 ps
  gclk u_lane3 SRAMs       4 sinks  min  466.3  max  517.4  mean  493.4 ps
  gclk u_lane3 flops    6386 sinks  min  420.7  max  490.4  mean  458.3 ps
  gclk all  30180 sinks  min  420.7  max  520.9  mean  460.9 ps  skew  100.2 ps (limit 100)

The lanes alone span 99.0 ps (u_lane0's SRAMs reach 519.7 ps); R10's lane
spanned 92.0 ps. The clock balance delays only early sinks, so it cannot
close this; the lane's SRAM clock pins would have to move up its tree. At FF
the check passes. ``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDC of both levels.
