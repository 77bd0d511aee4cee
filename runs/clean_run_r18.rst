Clean rebuild of both levels, run R18
=====================================

Run R18 built both levels in one ``make signoff`` from a fresh clone of
293cb7d, with ``build`` a link to an empty folder, on the same machine as
the earlier runs, at eight stage threads and ``-j 6`` for each sign-off. One
file of a later commit went in by hand: ``flow/kura_tes/cts.tcl`` of da9eaf1
was copied into the clone while the lane was in its ECO rounds, before any
top stage had run (the top's placement was written 1 min later, its tree
stage 15 min later). No lane input differs between 293cb7d and da9eaf1, so
R18 is the flow of da9eaf1 at both levels. After da9eaf1, 33308e1 changes
the top's finishing stage (run R19 below); the other commits change records,
notes and comments only. The clone lay outside the project's folder,
so sign-off's lock check had nothing to compare and reads "not applicable";
it passed in SO24, run from the project's folder.

Times: start 15:43, lane GDS 17:28 (1 h 45 min), lane sign-off SO25
finished about 17:47 beside the top's build, top GDS 18:28 (2 h 45 min), top
sign-off SO26 19:09 (41 min), then the project's own checks.

What changed against R13 and R17
--------------------------------

- The lane's clock trunks are routed globally alone ahead of the other nets
  (293cb7d), as the top's are since cbb8c00. On R13's global route their
  guides lay 96.1% on M5-M6, and 100% when routed alone (probe Q5). In R18
  the trunk wire on M5-M6 is 94.6% after the detailed route and 94.2% on
  the final database, against 90.5% in R13.
- The top's tree stage splits a leaf whose registers span more than 60 um
  (da9eaf1), since in R13's tree one leaf of the input FIFO's port clock
  reached 67 um up the west edge on M3. In R18 one leaf qualified,
  ``clknet_leaf_7_u_input_fifo.port_clk``
  over 80.7 um, and its five far registers moved to a copy of the driver.
  Sign-off's clock slew at TT fell from 47.7 ps (SO24, at that leaf's
  ``port_data[184]``) to 35.0 ps (SO26, in the output buffer).
- The top's two lane-tree branch nets are routed at twice the width and
  spacing on M4, M6 and M7 (da9eaf1). They routed with no violation, each
  146 um of M4 as in R17. The change did not show in the figures: the
  extracted resistance of ``lane_clock_pair_1`` is 2,817 ohm against
  2,815 ohm in R17, and the lane clock pins see 60.1 to 61.8 ps at TT
  (64.4 to 65.9 ps at SS) in SO26's timing, against 58.3 to 60.5 ps in SO24.
  Whether the extraction reads the rule's width was not established. The
  limit of 50 ps is not met there; see the open items.

Probe Q7 tried the tree-stage change first on R13's placement at six
threads. With the wide rule on every layer, and on the lane trunk as well as
both branch nets, the detailed route kept nine rect-only violations on the
trunk's M5 jogs at its buffers' pins from its sixth iteration on, and was
stopped. With the rule on M4, M6 and M7 and on the branch nets alone it
ended with no violation. That second form is the one in da9eaf1.

Results
-------

Lane (``kura_lane``)
  Flow: setup +39.0 ps at SS, hold +23.6 ps at SS and +2.8 ps at FF, no
  routing violation, three ECO rounds (the last at 0.0 ps at both corners),
  no threshold-voltage swap. Sign-off SO25: **SIGNOFF PASS**, 26 checks;
  setup +38.1 ps, hold +7.4 ps, clock skew 64.8 ps, latency 355.0 ps, clock
  slew 30.0 ps, port skew 35.8 ps, IR drop 0.57%, 27.00 mW.

Top (``kura_tes``)
  Flow: setup +11.9 ps at SS, hold +8.4 ps at SS and +5.8 ps at FF, no
  routing violation. The global-route stage ended at 0.0 ps of setup and
  hold at both corners. Sign-off SO26: **SIGNOFF OPEN**, 27 checks pass; the
  workload goal stays open on its pending row. Setup +10.5 ps, hold +9.0 ps,
  clock skew 78.3 ps, latency 456.4 ps, clock slew 35.0 ps, port skew
  40.3 ps (gclk) and 24.3 ps (sclk), IR drop 0.62%, 157.98 mW.

The project's own checks on R18 are in the table of runs (row "R18
checks").

Open after R18
--------------

- Clock transition at the lanes' clock pins: 60.1 to 61.8 ps at TT over the
  50 ps limit, which sign-off does not apply to a hardened block's pin. The
  branch nets each run 73 um to either side of their buffer, loaded by two
  lane pins of 9.8 fF; the branch buffers' inputs, at the ends of the lane
  trunk's 146 um runs on M6, see 61.6 to 70.5 ps at SS in R18's flow timing.
  The fix not made is a deeper lane tree with a buffer about every 70 um
  and one beside each lane pin, which costs a rebuild of the top from its
  tree stage.
- The workload goal, on its pending row as before.

Run R19: the top's finishing stage again
----------------------------------------

R18's own checks all passed but flat timing, which missed hold at FF by
4.0 ps on ``scan_in[16]`` into lane 1 (six endpoints, -14.6 ps in total).
The top's views read 41.0 ps there: a gap of 45 ps, where R16 had shown 30 ps.
On the views the hold ECO had stopped 5 ps short of its margin of 8 ps against
38 ps of uncertainty. Probe Q6b on R18's lane alone put 28 to 31 ps of that gap
on the lane's derates, as Q6 did on R13's lane; the rest was not traced.

Run R19 (33308e1) ran R18's top finishing stage again, in a copy of R18's
build in a clone of 33308e1, with 60 ps of hold uncertainty on the lane
clock pins. The hold ECO added or resized 120 cells, against 92 in R18, and
routed 228 nets again. The flow read setup +11.9 ps and hold +8.4 ps at SS
and +5.8 ps at FF. Flat timing then passed: hold +7.4 ps at FF and +3.0 ps at
SS (the worst is now in the top's distributor), setup +14.1 ps. The clock
across the hierarchy passed (gclk 81.4 ps at SS), as did the top's clock
layers (93.3%), SLVT share, utilization and the scan shift through all 67
chains. Sign-off SO27: **SIGNOFF OPEN**, 27 checks pass; the workload goal
stays open. Setup +10.5 ps, hold +9.0 ps, clock slew 35.0 ps, IR 0.62%,
157.98 mW. The lane of record is R18's. The four-state run and the lane's
own checks were not run again, since nothing of the lane changed.
