Release run R22
===============

Run R22 is the release run of release 1.0. It built both levels from a clean
checkout of commit 8359e61 in one uninterrupted ``make signoff``, then ran
``signoff run --release`` at both levels, ``make handoff`` and
``make pictures``.

How it ran
----------

- A fresh clone of 8359e61 beside the project's folder, ``build`` a link to
  an empty folder, eight stage threads (``NUM_CORES``) and ``-j 6`` for each
  sign-off, as the Makefile pins them. Nothing was stopped, restarted,
  fast-forwarded or touched during the run.
- 07:25:09: ``make signoff`` started.
- 08:42: lane GDS (1 h 17 min). 08:54: lane sign-off SO37 done.
- 09:18 to 09:32: ``signoff run signoff/kura_lane.toml --release`` (SO38),
  beside the top's build, with its own ``--out``.
- 09:28: top GDS (46 min after the lane's). 10:04: top sign-off SO39 done.
- 09:45 to 10:22: ``signoff run signoff/kura_tes.toml --release`` (SO40),
  beside the top's sign-off and the own checks, with its own ``--out``.
- 10:27: ``make signoff`` ended with exit status 0 after 3 h 2 min, every
  line of ``make signoff-summary`` PASS.
- 10:33 to 10:55: ``make handoff`` (exit status 0), then ``make pictures``.

The only change to the clone is ``runs/signoff.csv``, which the two
``--record`` runs wrote; it is copied into the project with the two pictures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - SO37
     - ``kura_lane``, ``--record``
     - SIGNOFF PASS, 28 checks; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
   * - SO38
     - ``kura_lane``, ``--release``
     - SIGNOFF PASS, 29 checks (record among them: 18 of 18 figures)
   * - SO39
     - ``kura_tes``, ``--record``
     - SIGNOFF PASS, 29 checks (goals: workload 11.42 against 16.4 cycles a
       point, die area); not applicable: frozen, antenna, rebuilt, faults,
       record
   * - SO40
     - ``kura_tes``, ``--release``
     - SIGNOFF PASS, 30 checks

Own checks, all PASS in ``make signoff-summary``: four_state, scan_sim,
clock_layers (both levels), flow_check (both), floorplan_check (both),
flat_timing, hier_clock, lane_inputs, slvt_share, utilization_check.

``make handoff`` wrote every item under ``build/handoff/``: GDS, LEF, Liberty
at SS, TT and FF, netlist and SPEF of both levels; the SDC by mode and corner,
all eight read back with PASS; the derate and limit scripts; the aging timing
reports and the clock-layer reports (excerpts in the record of R22's hand-off
reports).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (SO33, SO35, own checks)
     - R22 (SO37, SO39, own checks)
   * - lane sign-off
     - setup +34.8 ps, hold +8.9 ps
     - setup +38.1 ps, hold +7.4 ps
   * - lane clock skew, latency, slew, port skew
     - 61.0, 352.9, 30.5, 31.2 ps
     - 64.8, 355.0, 30.0, 35.8 ps
   * - lane IR drop, power
     - 0.57%, 26.99 mW
     - 0.57%, 27.00 mW
   * - top sign-off
     - setup +11.7 ps, hold +9.2 ps
     - setup +33.2 ps, hold +8.6 ps
   * - top's worst setup path
     - ``out_ready`` into the output buffer
     - ``u_input_fifo.in_ready`` into the scan input of
       ``u_reset_ctrl.hold_count[1]``
   * - top clock skew, latency, slew, port skew
     - 80.0, 464.4, 25.2, 42.7 ps
     - 62.5, 466.8, 28.5, 33.6 ps
   * - top IR drop, power, cells
     - 0.69%, 157.98 mW, 38,940
     - 0.68%, 158.03 mW, 38,970
   * - top flow (finishing stage's extraction)
     - setup +12.6 ps, hold +8.7 ps at FF
     - setup +33.2 ps, hold +17.4 ps at SS and +8.0 ps at FF
   * - hold buffers in the top's tree and global-route stages
     - 5,838 and 1,580
     - 5,772 and 1,534
   * - lane delay buffers, hold ECO cells (finishing stage)
     - none, 35 cells
     - none, 76 cells (153 nets routed again)
   * - flat timing
     - setup +21.3 ps, hold +17.7 ps at SS, hold +9.2 ps at FF
     - setup +22.5 ps, hold +9.6 ps at SS, hold +8.6 ps at FF
   * - lane clock pins, spread
     - 6.0 ps at SS, 4.0 ps at FF
     - 5.9 ps at SS, 3.7 ps at FF
   * - gclk across the hierarchy
     - skew 80.0 ps at SS, 52.9 ps at FF; insertion 509.5 ps
     - skew 75.1 ps at SS (428.0 to 503.1 ps), 53.1 ps at FF; insertion
       503.1 ps
   * - sclk across the hierarchy
     - skew 28.4 ps at SS
     - skew 34.6 ps at SS, 23.3 ps at FF
   * - lanes' sinks: finishing stage against flat
     - 435.3 to 505.0 against 433.5 to 503.4 ps (SS); 266.7 to 314.8
       against 264.3 to 312.5 ps (FF)
     - 429.9 to 504.8 against 428.0 to 503.1 ps (SS); 263.5 to 316.6
       against 261.1 to 314.3 ps (FF)
   * - views less flat at the lanes' inputs (margin 17 ps)
     - up to 14.9 ps at SS, 6.9 ps at FF
     - up to 16.1 ps at SS, 8.2 ps at FF
   * - clock layers (lane, top)
     - 94.1%, 93.8%
     - 94.2%, 93.5%
   * - SLVT share (lane, top)
     - 9.7%, 11.9%
     - 9.7%, 12.1%
   * - utilization (lane routed, top with lanes)
     - 62.4%, 81.0%
     - 62.4%, 81.0%
   * - scan shift
     - 14 and 67 chains
     - 14 and 67 chains
   * - input stream setup, hand-off report (flat, SS)
     - +39.1 ps
     - +39.2 ps

The flat hold at SS, +9.6 ps, is on ``scan_in[62]`` into the scan input of
``u_distributor.records[7][10]``; the top's sign-off reads +18.6 ps on the
same path. At FF the worst hold, +8.6 ps, lies inside the parser
(``select1_slot3`` into ``slot[251]``) in both.

Do the final netlists repeat?
-----------------------------

Compared byte for byte with ``cmp`` against the two earlier clean builds:

- Lane: R22's final netlist (``6_final.v``) and DEF are the same files as
  R20's; its SPEF differs only in the ``*DATE`` line, and its GDS only in the
  time stamps of the library and structure records (184 records of
  8,497,028, compared record by record). R22's lane parts from R21's in the
  tree stage: the placement and synthesis files are equal, the tree stage's
  database is not. R21's lane, built in a run that was stopped and started
  again, was the one that left R20's result.
- Top: R22's final netlist differs from R21's and R20's. Its placement
  already differs from R21's, since the top places against the lane's LEF and
  views, which come from the lane that differed; against R20 the top's flow
  changed in f150e60.

The lane therefore repeats at a fixed thread count in two of three clean
runs.

Probe Q14 built the top again from R22's placement: a second clone of
8359e61 with its files dated before R22's build, a copy of R22's lane and
top files up to the top's placement, and ``make top-final`` at eight
threads (11:21 to 12:05). The tree stage's database equals R22's, and so do
the final netlist and DEF; the SPEF differs only in its ``*DATE`` line and
the GDS only in 232 time-stamp records. The databases of the global-route,
detailed-route and first ECO stages differ as files, but the hold buffers
(5,772 and 1,534) and the flow's final slacks are the same, and the final
result is the same design.

What was not run
----------------

- No second release run from a clean checkout: the top's repeat (Q14)
  started from R22's placement, and synthesis and placement of the top were
  not repeated.
- The placement pictures under ``runs/`` belong to the early placement
  records and were not drawn again (``make pictures`` draws the routed levels
  only).
