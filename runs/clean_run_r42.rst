Clean run R42
=============

Run R42 is one uninterrupted ``make signoff`` from a fresh clone of commit
64e5014, at the Makefile's defaults (eight stage threads, ``-j 6`` for each
sign-off), followed by ``make handoff`` on the same build. Commit 64e5014
equals 3ed9386 in every file that the build reads; the commits between them
change records and notes only. It ran from start to exit in 4 h 40 min and
exited 0.

This record holds the lines that the run printed, given below. Its logs and
databases are not kept with the record, so any figure that these lines do
not give is not R42's: the README and the integration notes take such
figures from run R41 (record of trials T5 to T7 and sign-off runs R40 and
R41), which built the same final files from the files of 3ed9386.

Lines of the run
----------------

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

What the run shows
------------------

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

What was not run or is not known
--------------------------------

- No ``--release`` run of either level on R42.
- The record does not hold R42's final files, so R42 was not compared with
  R41 or T7 file by file; only the figures above match.
- The other own checks' figures (hier-clock, lane inputs, clock layers,
  SLVT share, utilization, scan shift) are known from R42 only as PASS.
