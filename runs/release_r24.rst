Release run R24 and second build R25
====================================

Run R24 is the release run of release 1.1. It built both levels from a clean
checkout of commit b2267dd in one uninterrupted ``make signoff``, then ran
``signoff run --release`` at both levels, ``make handoff`` and
``make pictures``. Run R25 built both levels to GDS from a second clean
checkout of the same commit, side by side with R24 on the same machine.

How it ran
----------

- Two fresh clones of b2267dd beside the project's folder, each with
  ``build`` a link to an empty folder, eight stage threads and ``-j 6`` for
  each sign-off, as the Makefile pins them. Nothing was stopped, restarted,
  fast-forwarded or touched during either run.
- 19:49:15: ``make signoff`` (R24) and ``make lane-final top-final`` (R25)
  started together.
- 20:50: lane GDS in both (1 h 1 min). 21:01: lane sign-off SO41 done.
- 21:01 to 21:13: ``signoff run signoff/kura_lane.toml --release`` (SO42),
  beside the top's build, with its own ``--out``.
- 21:33: R25 ended with exit status 0. 21:34: R24's top GDS.
- 22:04: top sign-off SO43 done. Then ``signoff run signoff/kura_tes.toml
  --release`` (SO44), beside the own checks, with its own ``--out``.
- 22:21: ``make signoff`` ended with exit status 0 after 2 h 32 min, every
  line of ``make signoff-summary`` PASS.
- 22:21 to 22:47: ``make handoff`` (exit status 0), then ``make pictures``.

The only changes to R24's clone are ``runs/signoff.csv``, which the two
``--record`` runs wrote, and the two pictures; they are copied into the
project.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - SO41
     - ``kura_lane``, ``--record``
     - SIGNOFF PASS, 28 checks; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
   * - SO42
     - ``kura_lane``, ``--release``
     - SIGNOFF PASS, 29 checks (record among them: 18 of 18 figures)
   * - SO43
     - ``kura_tes``, ``--record``
     - SIGNOFF PASS, 29 checks (goals: workload 11.42 against 16.4 cycles a
       point, die area); not applicable: frozen, antenna, rebuilt, faults,
       record
   * - SO44
     - ``kura_tes``, ``--release``
     - SIGNOFF PASS, 30 checks (record among them: 19 of 19 figures)

Own checks, all PASS in ``make signoff-summary``: four_state, scan_sim,
clock_layers (both levels), flow_check (both), floorplan_check (both),
flat_timing, hier_clock, lane_inputs, slvt_share, utilization_check.

``make handoff`` wrote every item under ``build/handoff/``: GDS, LEF, Liberty
at SS, TT and FF, netlist and SPEF of both levels; the SDC by mode and corner,
all eight read back with PASS; the clock sinks by SDC; the derate and limit
scripts; the SEQ Liberty copies; the aging timing reports and the
clock-layer reports; and ``make view-outputs`` passed.

- Shift mode: no register is left without a clock in any of the twelve aging
  timing reports (lane 6,390, top 4,933, hierarchy 30,489 clock pins), nor in
  any of the eight hand-off clock sessions (each mode and corner of both
  levels). With each hand-off SDC the top reads 4,624 registers on ``gclk``
  and 309 on ``sclk``, and the lane 6,390 on ``gclk``.
- Views against flat timing: every output group of both levels reads no
  kinder than flat at SS and FF. The smallest margins are 0.0 ps on the
  top's ``out_*`` setup at SS, -0.4 ps on a lane's latest output at FF and
  -0.6 ps on a lane's earliest output at SS.

Do two clean builds repeat?
---------------------------

R24 and R25 were compared file by file with ``md5sum`` and ``cmp``:

.. list-table::
   :header-rows: 1

   * - File
     - R24 and R25
     - Second machine, 49ccabb
   * - lane ``6_final.v``
     - a2ffcc12c79f3073264fef3d1d46ebe4
     - a2ffcc12c79f3073264fef3d1d46ebe4
   * - lane ``6_final.def``
     - 4de45dbfaf68388f3af50ac40734a615
     - 4de45dbfaf68388f3af50ac40734a615
   * - top ``6_final.v``
     - ec2f61f3db495787bf94cb740ecdd6d5
     - 3661b10302050f73407a899a2c8066d0
   * - top ``6_final.def``
     - 9cef485939388d9ae5150654a4715b08
     - c7b4c49dfe1eaf7dcb9ee03080e51472

- Both levels' final netlists and DEFs are byte-identical between R24 and
  R25. Each SPEF differs only in its ``*DATE`` line, and each GDS only in
  the time stamps of its library and structure records (182 of 8,485,717
  records in the lane, 230 of 16,348,075 in the top, compared record by
  record).
- Synthesis, placement and tree-stage databases are equal as files at both
  levels. From the global-route stage on the databases differ as files,
  while the stage logs are equal apart from CPU times; the final files are
  equal, so the difference does not reach the design.
- The lane equals the one the second machine built from 49ccabb, and R21's
  and R23's. The top differs from the second machine's by design: release
  1.1 times the top on lane views with early arcs, and its hold ECO puts
  13 ps, not 25 ps, on the lane pins, so the top is a different layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R22 (release 1.0)
     - R24 (release 1.1)
   * - lane sign-off
     - setup +38.1 ps, hold +7.4 ps
     - setup +34.8 ps, hold +8.9 ps
   * - lane clock skew, latency, slew, port skew
     - 64.8, 355.0, 30.0, 35.8 ps
     - 61.0, 352.9, 30.5, 31.2 ps
   * - lane IR drop, power, cells
     - 0.57%, 27.00 mW, 55,691
     - 0.57%, 26.99 mW, 55,663
   * - top sign-off
     - setup +33.2 ps, hold +8.6 ps
     - setup +18.0 ps, hold +8.8 ps
   * - top's worst setup path
     - ``u_input_fifo.in_ready`` into the scan input of
       ``u_reset_ctrl.hold_count[1]``
     - ``out_ready`` into ``u_output_buffer.out_data[226]``
   * - top clock skew, latency, slew, port skew
     - 62.5, 466.8, 28.5, 33.6 ps
     - 70.2, 467.6, 22.2, 36.0 ps
   * - top IR drop, power, cells
     - 0.68%, 158.03 mW, 38,970
     - 0.74%, 158.00 mW, 38,983
   * - top flow (finishing stage's extraction)
     - setup +33.2 ps, hold +17.4 ps at SS and +8.0 ps at FF
     - setup +19.1 ps, hold +21.3 ps at SS and +8.2 ps at FF
   * - hold buffers in the top's tree and global-route stages
     - 5,772 and 1,534
     - 2,504 and 1,600
   * - lane delay buffers, hold ECO cells (finishing stage)
     - none, 76 cells (153 nets routed again)
     - none, 41 cells (84 nets routed again)
   * - flat timing
     - setup +22.5 ps, hold +9.6 ps at SS, hold +8.6 ps at FF
     - setup +23.4 ps, hold +21.3 ps at SS, hold +8.8 ps at FF
   * - lane clock pins, spread
     - 5.9 ps at SS, 3.7 ps at FF
     - 7.6 ps at SS, 4.8 ps at FF
   * - gclk across the hierarchy
     - skew 75.1 ps at SS (428.0 to 503.1 ps), 53.1 ps at FF
     - skew 79.7 ps at SS (434.9 to 514.6 ps), 50.9 ps at FF
   * - sclk across the hierarchy
     - skew 34.6 ps at SS, 23.3 ps at FF
     - skew 31.7 ps at SS, 24.3 ps at FF
   * - lanes' sinks: finishing stage against flat
     - 429.9 to 504.8 against 428.0 to 503.1 ps (SS); 263.5 to 316.6
       against 261.1 to 314.3 ps (FF)
     - 436.8 to 507.9 against 434.9 to 506.1 ps (SS); 267.3 to 316.2
       against 264.9 to 313.8 ps (FF)
   * - views less flat at the lanes' inputs
     - up to 16.1 ps at SS, 8.2 ps at FF (margin 17 ps)
     - at most -5.3 ps at SS, -4.6 ps at FF (margin 5 ps)
   * - clock layers (lane, top)
     - 94.2%, 93.5%
     - 94.1%, 93.1%
   * - SLVT share (lane, top)
     - 9.7%, 12.1%
     - 9.7%, 12.1%
   * - utilization (lane routed, top with lanes)
     - 62.4%, 81.0%
     - 62.4%, 81.0%
   * - scan shift
     - 14 and 67 chains
     - 14 and 67 chains
   * - input stream setup, hand-off report (flat, SS)
     - +39.2 ps
     - +46.8 ps
   * - registers without a clock, hand-off shift reports (lane, top, flat)
     - 5,319, 1,673, 22,949
     - none
   * - views' outputs against flat (largest excess)
     - up to 21.5 ps hold at SS (V1)
     - 0.0 ps (top ``out_*`` setup, SS)

The flat setup at SS, +23.4 ps, ends on ``scan_out[0]``. The flat hold at
SS, +21.3 ps, ends on ``u_parser.slot[366]``, and at FF, +8.8 ps, on the scan
input of ``u_input_fifo.port_data[28]``. With the early arcs the top's tree
stage needed 2,504 hold buffers where R22's needed 5,772, since the lane
pins carry 13 ps of hold uncertainty in place of 25 ps; the views now read
hold at every lane input 4.6 to 20.5 ps below flat timing.

What was not run
----------------

- R25 stopped at GDS: neither sign-off nor the own checks ran on it, since
  its final netlists and DEFs are R24's.
- The placement pictures under ``runs/`` belong to the early placement
  records and were not drawn again (``make pictures`` draws the routed levels
  only).
