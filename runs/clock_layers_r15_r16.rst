Top clock layers and the lanes' clock delay, runs R15 and R16
=============================================================

Run R13 (41b2ad0) left one of the project's own checks failing: the top's
clock wire above the leaf buffers lay 79.8% on M6 and M7, against 90% (see
the record of the clock across the hierarchy, runs R12 to R14). Runs R15 and
R16 rebuilt the top from R13's lane and top tree on the same machine.

Cause
-----

Probe Q4 read the guides of R13's top, net by net. The 11% of trunk guides
below M6 did not come from the incremental routes alone, as probe Q1 had
suggested: the first route from the tree database already put
``gclk_trunk`` on M4 and the east tap's 30 um vertical run on M5::

  gclk_trunk                   M4 159.0 um
  clknet_0_gclk_east_tap_net   M5  29.6 um, M6 3.4 um
  clknet_0_u_input_fifo.port_clk  M3 22.2, M4 32.5, M5 10.3, M6 6.8, M7 43.3 um

M6 is nearly empty along the north strip (one signal guide crossed the
strip's centre in R13's global route), and M6 and M7 were at 6.8% and 3.5%
of their capacity. Routed alone, with every other net set aside, the same
nets took M6 and M7 (``gclk_trunk`` M6 159.0 um, the east tap M7 29.6 um),
but all 275 trunk nets routed alone under ``set_routing_layers -clock M6-M7``
still put ``gclk_trunk`` on M4. With M6 and M7 given as the signal range as
well, every trunk guide lay on them (100.0%), and two gcells beside the
strip's balance buffers overflowed by one track::

  violation type: Horizontal congestion
    srcs: net:gclk_strip_3_tap_balance_6_net net:sclk_strip_3_tap_balance_0_net ...
    comment: capacity:3 usage:4 overflow:1

A detailed route of R13's global-route database with those guides put back
(probe Q4, seven threads) ended with no violation in 12.6 minutes and 93.1%
of the trunk wire on M6 and M7. A second variant routed the trunks first in
detail as well, with M3 to M5 blocked outside a window of 1 um round each
trunk cell (12,213 blockages); it was still in its first iteration after 25
minutes and was stopped.

Fix (cbb8c00)
-------------

The top's global-route stage, after its repairs, and each of its ECO rounds
route the trunk nets alone with M6 and M7 as their only layers, then route
every net, and then give the trunk nets their first guides back. The lane
keeps the plain route.

Run R15 routed R13's top tree so (eight stage threads; the top takes no
ECO round). Its trunk wire by layer, final database::

  layer   R13 (um)   R15 (um)
  M2         84.7       85.6
  M3        227.9      168.4
  M4        281.8       75.3
  M5        561.3       66.4
  M6       3306.7     3524.6
  M7       1254.9     1853.5
  share     79.8%      93.1%

Flow figures of R15 at SS after the hold ECO: setup +5.4 ps (R13 +4.3),
hold +11.2 ps, and +7.3 ps at FF; no detailed-route violation.

Flat timing missed on R15
-------------------------

On R15 every own check but flat timing passed. At SS it missed setup by
7.4 ps on one port path::

  Startpoint: scan_in[53] (input port clocked by gclk)
  Endpoint: u_lane3/u_weights.value_sum[42]$_DFF_P_
                      406.5 1517.5   clock network delay (propagated)
                              -7.4   slack (VIOLATED)

and met setup by 0.5 ps from the top's reset register into lane 3's. Both
paths end in a lane. The clock balance had not delayed the lanes this time:
their earliest register came at 431.9 ps, above its floor (the top's latest
sink less 85 ps, 427.8 ps) but ahead of the top's own registers, at 444.5 ps.
In R13 the lanes had come under the floor and taken one BUFx2 (17.5 ps).
The clock across the hierarchy read 95.6 ps of gclk skew at SS on R15, its
earliest sinks in the lanes (417.1 ps).

The clock balance now aims the lanes' earliest register at the top's
earliest register once balanced (the floor at least), and adds a buffer only
while the lanes' latest sink, a buffer later, stays within 85 ps of the
earliest sink (ef49b97). With the figures of R13 it takes the same decision
as before. Run R16 repeated R15's finishing stage with it::

  clock_balance: lanes 431.9 to 505.6 ps at SS, top's latest sink 512.8 ps, floor 427.8 ps, target 444.5 ps
  clock_balance: lanes delayed by lane_clock_balance_0, worst setup 5.4 ps (5.4 ps before)
  clock_balance: lanes 449.8 to 523.6 ps at SS, top's latest sink 512.8 ps, floor 427.8 ps, target 444.5 ps

The hold ECO then added or resized 35 cells. Flow figures at SS: setup
+5.4 ps, hold +13.5 ps; at FF hold +8.0 ps.

Before and after
----------------

::

                                     R13        R15        R16
  top trunk share on M6-M7          79.8%      93.1%      93.1%
  flat setup at SS (ports incl.)   +10.7 ps    -7.4 ps    +7.1 ps
  flat hold at SS                   +3.8 ps    +0.8 ps   +16.1 ps
  flat register to register setup  +14.6 ps    +0.5 ps   +17.0 ps

Port skew on R16 and run R17
----------------------------

Sign-off SO23 on R16 failed its clocks check on one sclk port register::

  fail port_skew/func/SS/sclk: 0.053206 ns (at most 0.04545), scan_out_stage_66/CLK at 0.425, mean 0.3718

The register hangs on the strip tap, behind a chain of 16 BUFx2 that the
tree stage put in to balance the tap on placement estimates. With the trunks
on M6 and M7 the long west trunk became faster, and the chain left the strip
tap late. SO23 was stopped after that check. Flat timing on R16 also missed
hold at FF by 3.3 ps on ``scan_in[16]`` into lane 1, a path that the lane's
fast view gave 26.6 ps.

Run R17 repeated the finishing stage with two changes: sclk taps whose
registers lie more than 30 ps after the sclk mean lose balance buffers, and
the hold ECO repairs the lanes' inputs against a hold uncertainty of 38 ps
on the lane clock pins::

  clock_balance: sclk_strip_3_tap registers up to 425.0 ps at SS, 53.5 ps after the sclk mean, balance buffer sclk_strip_3_tap_balance_15 taken out
  clock_balance: sclk_strip_3_tap registers up to 406.1 ps at SS, 35.4 ps after the sclk mean, balance buffer sclk_strip_3_tap_balance_14 taken out
  hold_eco: 49 new or resized cells for a hold margin of 8 ps
  finish: SS  worst setup slack      7.1 ps  tns        0.0 ps  worst hold slack     13.5 ps
  finish: FF  worst setup slack    193.4 ps  tns        0.0 ps  worst hold slack      8.0 ps

What was not run
----------------

Neither sign-off nor the project's own checks ran on R17 before the session
ended, so the flow of the final commit has no sign-off verdict at the top.
The last verdicts of record are SO22 (lane, PASS) and SO21 (top on R13,
OPEN on the workload goal alone). The cause of the 30 ps gap between the
lane's fast view and flat timing at lane 1's scan inputs was not found. The
lane keeps the plain route, so its clock-layer share stays at 90.5%.
