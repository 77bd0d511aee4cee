Clean rebuild of both levels, run R20
=====================================

Run R20 built both levels in one ``make signoff`` from a fresh clone, with
``build`` a link to an empty folder, at eight stage threads and ``-j 6`` for
each sign-off, then ran ``make handoff``. The clone lay beside the project's
folder, so sign-off's lock check ran at both levels and passed.

How the clone came to the commit of record
------------------------------------------

- 21:30: clone of 2257a09, ``make signoff`` started.
- 21:55: the clone fast-forwarded to 511ded4 (the top's new lane tree) while
  the lane was in global route. No lane input differs between the two.
- 23:21: the clone fast-forwarded to 0d63c28 (the top's clock balance), with
  the lane routed, its views written and its sign-off running, and the top
  in placement. A running make had read the top's ``stages.mk`` at its
  start and would have run the top's finishing stage without the new
  setting, so every job of the run was stopped and ``make signoff`` started
  again at 23:22: the lane was up to date and was not rebuilt, its sign-off
  ran again from the start, and the top was built from its placement on.

No top stage ran before 0d63c28 but the placement, which was stopped, and
no lane input differs between 2257a09 and 0d63c28, so R20 is the flow of
0d63c28 at both levels. The commits after it change records and notes only.

Times: lane GDS 23:17 (1 h 47 min), lane sign-off SO28 23:45, top GDS 00:04
(42 min after the restart), top sign-off SO29 00:48 (44 min), then the
project's own checks and the hand-off views.

What changed against R18 and R19
--------------------------------

- The top's lane tree (511ded4): a repeater halfway along each side of the
  lane trunk and a buffer beside each lane clock pin, so that no net of the
  tree runs over 73 um. In R18 the root drove the two branch buffers over
  146 um of M6 each way and each branch buffer drove its two lane pins over
  73 um of M4. The wide rule of the branch nets (da9eaf1), which had changed
  neither their extracted resistance nor the pins' slew, is gone.
- The top's finishing stage (0d63c28) takes the lanes' clock window 25 ps
  earlier after their pins than the lane's report gives, and puts a lane
  delay buffer in wherever it narrows the span of both levels' gclk sinks.
  Probe Q8, the new tree on R18's placement taken through the finishing
  stage of 511ded4, showed the need: the stage estimated the lanes at 455.3
  to 532.3 ps at SS and put no buffer in, flat timing found them at 429.9 to
  506.9 ps, and the gclk skew across the hierarchy read 96.0 ps (limit
  100 ps; R19 81.4 ps). Probe Q9 ran that finishing stage again with the
  change: one buffer, 90.3 ps.

The lane of R20 repeats R18's: its final netlist is the same file, and
every sign-off figure of SO28 equals SO25's. The top of R20 repeats probe
Q9's: its final netlist is the same file as Q9's, and the flow and flat
figures are Q9's.

Results
-------

Lane (``kura_lane``)
  Flow: setup +39.0 ps at SS, hold +23.6 ps at SS and +2.8 ps at FF, no
  routing violation. Sign-off SO28: **SIGNOFF PASS**, 27 checks passed,
  the lock check among them; setup +38.1 ps, hold +7.4 ps, clock skew
  64.8 ps, latency 355.0 ps, clock slew 30.0 ps, port skew 35.8 ps, IR drop
  0.57%, 27.00 mW.

Top (``kura_tes``)
  Flow: the tree stage's lead loop put one more delay buffer on the register
  tree than in R18 (the lane pins' estimate moved 7 ps later behind the two
  extra stages); global route at 0.0 ps of setup and hold at both corners
  with no slew miss (R18: two); no detailed-route violation; the finishing
  stage put one delay buffer on the lane tree (lanes estimated at 430.3 to
  507.3 ps, then 448.2 to 525.2 ps), and the hold ECO against 60 ps of
  uncertainty on the lane clock pins added or resized 91 cells and routed
  163 nets again; setup +8.5 ps and hold +23.0 ps at SS, hold +8.0 ps at FF.
  Sign-off SO29: **SIGNOFF OPEN**, 28 checks pass, the lock check among
  them; the workload goal stays open on its pending row. Setup +6.8 ps,
  hold +8.8 ps, clock skew 83.5 ps, latency 475.3 ps, clock slew 35.2 ps,
  port skew 42.1 ps, IR drop 0.62%, 158.04 mW, 38,947 cells.

Lane clock pins (probe Q10 on SO29's database and parasitics, with the
top's SDC at each corner)
  The lane clock pins see 13.7 to 14.1 ps of slew at TT, 18.6 to 19.0 ps
  at SS and 11.3 to 11.7 ps at FF, where SO26 (R18) read 60.1 to 61.8 ps
  at TT. The lane tree's buffer inputs see at most 31.5 ps at TT and
  37.3 ps at SS. The clock
  transition limit of 50 ps is now met at the lane pins.

The project's own checks (``make signoff``'s own-check step on R20)
  All pass. Flat timing: setup +11.9 ps and hold +23.0 ps at SS, hold
  +8.8 ps at FF, register to register setup +42.2 ps; lane clock pins within
  8.1 ps at SS and 4.9 ps at FF (limit 10 ps). Clock across the hierarchy:
  gclk 436.8 to 527.1 ps at SS, skew 90.3 ps (58.7 ps at FF), insertion
  527.1 ps; sclk skew 39.1 ps. Clock layers: 94.2% of 5,291 um on M5-M6 in
  the lane, 93.3% of 5,997 um on M6-M7 at the top. SLVT share 9.7% (lane)
  and 12.2% (top). Utilization 62.4% (lane) and 81.0% (top with the lanes).
  Scan shift through the lane's 14 chains and the top's 67. The four-state
  run, and the flow and floorplan checks of both levels.

Hand-off views
  ``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
  and SDC of both levels.

Open after R20
--------------

- The workload goal, on its pending row as before.
- Top setup at sign-off is +6.8 ps at SS (R19 +10.5 ps). The worst path is
  the sclk input ``in_data[99]`` into the input FIFO's port register, whose
  input budget counts from the mean sclk arrival; six hold buffers stand on
  it (0.30 ns of its 0.31 ns from the port), and the flow's own figure for it
  was +8.5 ps.

Sign-off excerpts
-----------------

The check lines of SO29 (top), as the command printed them, each cut at
100 characters:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  crossings    6 of 6 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  corners      11 of 11 items passed, 181 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 416 s
    PASS  constrained  19 of 19 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 417 s
    PASS  sdc          23 of 23 items passed, 419 s
    PASS  bench        16 of 16 items passed, 451 s
    PASS  power        4 of 4 items passed, 483 s
    PASS  coverage     3 of 3 items passed, 486 s
    PASS  routing      6 of 6 items passed, 489 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  rtl          6 of 6 items passed, 528 s
    PASS  macros       19 of 19 items passed, 548 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  lvs          7 of 7 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 2387 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_cycles_per_point: 11.422 (at most 8.2) [open: the locked bound of 8.2 is the plan
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kura_tes (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, reb

The verdict of SO28 (lane):

::

    SIGNOFF PASS kura_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
