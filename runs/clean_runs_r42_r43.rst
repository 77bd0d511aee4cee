Clean runs R42 and R43
======================

Runs R42 and R43 each built both levels in one uninterrupted ``make
signoff`` from a fresh clone of commit 64e5014, ``build`` a link to an empty
folder, at the Makefile's defaults (eight stage threads, ``-j 6`` for each
sign-off), followed by ``make handoff`` on the same build. Commit 64e5014
equals 3ed9386 in every file that the build reads; the commits between them
change records and notes only. R43 is the run of record: this record holds
its logs' figures, and every sign-off and own-check figure in the README's
targets table comes from it.

R42
---

R42's ``make signoff`` ran from start to exit in 4 h 40 min and exited 0.

This record holds the lines that R42 printed, given below. Its logs and
databases are not kept, so any figure that these lines do not give is not
R42's.

The ``finish`` lines are those of the top's finishing stage (the flow's final
extraction):

.. code-block:: text

    finish: SS  worst setup slack     12.1 ps  tns        0.0 ps  worst hold slack     10.6 ps
    finish: FF  worst setup slack    199.8 ps  tns        0.0 ps  worst hold slack      8.3 ps
    finish: slew violations 0  capacitance violations 0
    SIGNOFF PASS kura_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kura_tes: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: worst setup slack     12.1 ps  tns        0.0 ps  failing endpoints 0
    signoff: signoff_kura_lane PASS ... signoff: utilization_check PASS   (15 of 15)

The lane's sign-off is SO79 and the top's SO80, both with ``--record``.

What R42 shows:

- Both levels were built from the clean checkout in one ``make signoff``,
  with SIGNOFF PASS at both levels and all 15 statuses of ``make
  signoff-summary`` PASS, the 13 own checks among them. This is the
  project's definition of sign-off.
- Both ``--record`` runs left ``runs/signoff.csv`` unchanged, so every
  sign-off figure equals R41's (SO77, SO78): lane 19.68 mW, setup +4.2 ps,
  hold +5.5 ps, IR 0.54%, skew 69.4 ps; top 100.82 mW with its lanes, setup
  +11.6 ps, hold +8.8 ps, IR 0.74%, skew 51.9 ps, latency 445.2 ps, gclk port
  skew 35.0 ps, clock slew 22.7 ps at TT, 34,793 cells.
- The top's finishing stage ended as trials T6 and T7 and run R41 did:
  setup +12.1 ps at SS, hold +10.6 ps at SS and +8.3 ps at FF, no slew or
  capacitance miss.
- Flat timing: setup +12.1 ps at SS, hold +16.2 ps at SS and +5.5 ps at FF.
- ``make handoff`` exited 0: every SDC by mode and corner read back with
  PASS, every clock-sink session passed, and ``make view-outputs`` passed
  (the largest excess 0.1 ps, lane spine hold at SS; the top's ``out_*``
  setup at SS -2.2 ps).

Not run or not known on R42: no ``--release`` run of either level; no
comparison of its final files with another build's, since they are not
kept; the other own checks' figures (hier-clock, lane inputs, clock layers,
SLVT share, utilization, scan shift) are known only as PASS.

R43
---

How it ran, at commit 64e5014 from start to end:

- 15:29:42 ``make signoff`` started. The lane's GDS came at 16:54 and its
  views at 16:55; its sign-off SO81 (``--record``) ended at 17:05, and SO82,
  the lane's run with the release bars (``--release``, its own ``--out``),
  from 17:05 to 17:16.
- The top's GDS came at 17:39; its sign-off SO83 (``--record``) ended at
  18:10. SO84, the top's run with the release bars, and ``make handoff``
  started then, beside the own checks.
- 18:27:52 ``make signoff`` exited 0 (2 h 58 min); ``make pictures`` ended at
  18:28, ``make handoff`` at 18:37 (exit status 0) and SO84 at 18:42.

No file of the clone changed: both ``--record`` runs left
``runs/signoff.csv`` as it stood, and ``make pictures`` wrote both levels'
pictures byte for byte as committed.

.. list-table:: R43's sign-off
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - SO81
     - ``kura_lane``
     - SIGNOFF PASS, 28 checks: 19.68 mW, setup +4.2 ps, hold +5.5 ps, IR
       0.54%, skew 69.4 ps, latency 337.0 ps, clock slew 23.8 ps
   * - SO82
     - ``kura_lane``, ``--release``
     - SIGNOFF PASS, 29 checks
   * - SO83
     - ``kura_tes``
     - SIGNOFF PASS, 29 checks: 100.82 mW with its lanes, setup +11.6 ps, hold
       +8.8 ps, IR 0.74%, skew 51.9 ps, latency 445.2 ps, gclk port skew
       35.0 ps, clock slew 22.7 ps, workload 11.42 cycles a point, 34,793
       cells placed
   * - SO84
     - ``kura_tes``, ``--release``
     - SIGNOFF PASS, 30 checks (its ``record`` check compared the figures
       with the committed table and passed)

The finishing stages' final extraction read, for the lane, setup +3.9 ps at
SS and hold +11.7 ps at SS and +4.4 ps at FF, and for the top setup +12.1 ps
at SS and hold +10.6 ps at SS and +8.3 ps at FF; neither read a slew or
capacitance miss. ``make signoff-summary`` listed all 15 statuses as PASS.

.. list-table:: R43's own checks
   :header-rows: 1

   * - Check
     - Figures
   * - flat timing
     - setup +12.1 ps at SS on the scan input of
       ``u_output_buffer.g_flag_group[6].high_flags[8]``; hold +16.2 ps at SS
       (``u_lane2/u_fill``) and +5.5 ps at FF (``u_lane0/u_result``)
   * - hier-clock
     - gclk 412.0 to 488.5 ps at SS (skew 76.5 ps) and skew 54.7 ps at FF;
       sclk skew 48.0 ps at SS and 34.5 ps at FF
   * - lane inputs
     - views below flat at every input, by 6.2 to 14.9 ps at SS and 3.6 to
       6.2 ps at FF
   * - clock layers
     - 93.5% of 5,763.4 um on M5-M6 (lane), 92.3% of 6,144.9 um on M6-M7 (top)
   * - SLVT share
     - 10.2% (lane), 9.9% (top)
   * - utilization
     - 61.3% (lane), 80.6% (top with the lanes)
   * - scan shift
     - 67 chains at the top flushed with 944 cycles of random bits
   * - hand-off
     - all eight SDCs read back with PASS; every clock-sink session PASS
       (5,008 registers at the top in shift mode, none without a clock);
       view-outputs PASS, the top's ``out_*`` setup at SS 780.6 ps on the
       view against 778.4 ps flat (-2.2 ps)

Against run R41's final files (same commit's build files, in the workspace
of run R40): the lane's final netlist, DEF, SDC and threshold-voltage list
are equal byte for byte, and its SPEF apart from the date line; the top's
netlist, DEF, threshold-voltage list and SPEF apart from the date line are
equal, and its SDC holds the same lines with the input FIFO SRAM's two
derate lines in another place. R43's top SDC and netlist equal trial T7's
byte for byte.
