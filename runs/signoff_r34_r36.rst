Release attempt R34 and sign-off run R36
========================================

Commit 51e1f47 changes the RTL of both levels so that a point's position
takes its edge order from attribute 0 alone (specification, "Shared
edges"). Run R34 built both levels from a clean checkout of 4617227 in one
``make signoff``. Both levels failed sign-off's electrical check on slow
nets, and every other check that ran passed. Commit 4ae4f84 adds a slew ECO
to the finishing stage. Run R36 re-ran the finishing stages on R34's
databases with it and signed both levels off, with every own check, the
``--release`` runs and ``make handoff``.

R36 is not a clean build. The top's stages through its threshold-voltage
ECO come from R34, where they were built on the lane's views from before
the lane's new finishing stage. A clean ``make signoff`` of 4ae4f84
rebuilds the top on the new views. It takes about four hours at eight
threads and was not run.

How it ran
----------

- R34: fresh clone of 4617227, ``build`` a link to an empty folder, eight
  stage threads. ``make signoff`` started at 15:39. The lane needed all
  three ECO rounds, each of which routes the level again, and its GDS
  followed at 17:18. Its sign-off SO54 ended at 17:33 with SIGNOFF FAIL
  (27 checks passed, electrical failed). The top's GDS followed at 18:12,
  and its sign-off SO55 failed electrical too. R34 was stopped at 18:32,
  with the top's drc and mutants still running.
- R35: a second clean clone of 4617227, ``make lane-final top-final`` from
  15:39. Its lane's final netlist, DEF and threshold-voltage list equal
  R34's byte for byte, and so do the top's synthesis netlist and placed
  database. It was stopped at 17:40, in the top's global route, to free the
  cores for the ECO.
- E34: a workspace holding copies of R34's databases, in which ``make
  lane-final`` re-ran the lane's threshold-voltage and finishing stages
  after each change to the ECO (trials E34a to E34e, 17:39 to 19:04), then
  ``make lane-views``.
- T1 and T3: the top's finishing stage and GDS in the same workspace, by
  the command that make runs for ``top-final``, on R34's top with the lane
  views of E34c (T1) and E34e (T3). T2 was stopped at its start, when E34e
  was begun.
- R36: ``make signoff`` in the workspace at 4ae4f84, with every source
  older than every database so that make ran only the checks, then the
  ``--release`` runs with their own ``--out``, ``make handoff`` beside the
  own checks, and ``make pictures``.

What failed in R34
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Pins over 90 ps
     - Cause
   * - ``kura_lane`` (SO54)
     - 7 at FF, 6 at TT, 8 at SS; worst ``clkbuf_leaf_46_gclk_regs/A``
       at 103.9 ps (FF) and ``output14037/A`` at 114.4 ps (SS)
     - The leaf net ``clknet_3_2__leaf_gclk_regs``: one ``BUFx24`` drove
       17 ``BUFx12f`` spread over 42 um of the west edge. The ECO rounds
       upsize a clock buffer's driver only up to ``BUFx24``, so the net
       stayed slow. A port path of the east edge ran 66 um behind a
       ``BUFx2`` repeater, which three rounds did not mend.
   * - ``kura_tes`` (SO55)
     - 4 at SS; worst ``u_output_buffer.u_out_ram.u_high_gate.u_icg/CLK``
       at 110.0 ps
     - The clock balance put a ``BUFx2`` ahead of the east register tap,
       and that net also feeds the output SRAMs' clock gates 65 um away.
       The hold ECO's slew repair leaves clock nets alone.

The flow's own timing read the same pins: the lane's third ECO round ended
with nine slew violations, and a probe with the flow's corners read
103.9 ps and 114.4 ps on the two worst.

The slew ECO
------------

The finishing stage's hold ECO takes three switches (commit 4ae4f84). The
lane uses all three, the top the second.

- ``CLOCK_SPLIT_SLEW=80``: a clock net whose ``BUFx24`` leaves a buffer
  input over 80 ps gets a second ``BUFx24`` on the same feed, at the centre
  of the sinks past the median of the longer side. In the lane, 9 of the
  17 sinks moved to ``clkbuf_3_2__f_gclk_regs_split`` at (3.1, 110.8) um.
- ``CLOCK_UPSIZE_SLEW=80``: a smaller clock driver with an input over
  80 ps moves up its ladder. At the top the balance buffer became a
  ``BUFx4``.
- ``HOLD_ECO_SETUP_MARGIN=5``: setup is repaired before hold, and after
  hold a new hold cell whose net spans over 10 um drives its loads through
  a ``BUFx4`` placed beside them, before slew is repaired again.

.. list-table:: Trials on R34's lane (flow timing after the finishing stage)
   :header-rows: 1

   * - Trial
     - Change
     - Flow SS setup, FF hold
     - Outcome
   * - R34
     - none
     - +11.7, +7.6 ps
     - SO54: 8 pins over at SS
   * - E34a
     - split, hold repair at 5 ps
     - -7.9, +4.5 ps
     - the split leaf reaches the spine registers 23 ps earlier at SS and
       30 ps at FF, and their inputs keep three ``HB4xp67`` cells
   * - E34b
     - setup repair ahead of hold (70 threshold-voltage swaps)
     - +3.9, +4.4 ps
     - SO58: 4 pins over at SS, behind a new hold cell driving three flops
       over 14.6 um (116.5 ps)
   * - E34c
     - slew repair after hold
     - +3.9, +4.4 ps
     - SO59: the same 4 pins. The new net has no wire estimate in the stage
       (EST-0027), so the repair does not see it
   * - E34d
     - a buffer after new hold cells whose estimated slew exceeds 60 ps
     - +3.9, +4.4 ps
     - SO60: the same 4 pins; the rule buffered another net
   * - E34e
     - a buffer after new hold cells whose net spans over 10 um (only that
       one of 77 new hold cells)
     - +3.9, +4.4 ps
     - SO62: electrical and slack pass

On the top, T1 upsized the balance buffer and passed electrical and slack
(SO61) with flow timing +20.6 ps at SS and +4.8 ps of hold at FF. T3
repeated it on E34e's views with the same figures. E34e's views differ from
E34c's only in the fifth digit of some values.

R36
---

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - SO63
     - ``kura_lane``, ``--record``
     - SIGNOFF PASS, 28 checks: power 19.68 mW against 22.0 mW, setup
       +4.2 ps at SS, hold +5.5 ps at FF, skew 69.4 ps, latency 337.0 ps,
       IR 0.54%, die 16,939.9 um2
   * - SO65
     - ``kura_lane``, ``--release``
     - SIGNOFF PASS, 29 checks (record among them: 18 of 18 figures)
   * - SO64
     - ``kura_tes``, ``--record``
     - SIGNOFF PASS, 29 checks: power 100.94 mW with its lanes against
       125.0 mW, workload 11.42 cycles a point, setup +18.2 ps at SS, hold
       +8.6 ps at FF, skew 68.5 ps, latency 447.1 ps, IR 0.49%
   * - SO66
     - ``kura_tes``, ``--release``
     - not finished when this record was written

The mutants that survive are the same seven as in release 1.2.

Own checks. Every own check passes but flat timing:

.. code-block:: text

   worst setup slack     -0.8 ps  tns       -0.8 ps  failing endpoints 1
   worst setup endpoint u_output_buffer.out_data[254]$_DFFE_PP_/D (-0.8 ps)
   register to register: worst setup slack 22.3 ps at u_output_buffer.g_flag_group[6].high_flags[8]$_SDFF_PN0_/SI
   lane clock pin spread 0.7 ps, limit 10.0 ps
   SS FAIL

The path runs from ``out_ready`` through the top's output control and two
hold cells (``hold19236``, ``hold19237``, 140 ps at SS) into the output
register. Flat timing counts the port budget from the mean register arrival
of the whole block (451.1 ps at SS), where sign-off on the lane views reads
the top's setup at +18.2 ps. At FF, flat timing reads hold +5.5 ps (inside
lane 0's result unit) and the lanes' clock pins 0.6 ps apart. The miss was
found as the session ended and is not mended. A threshold-voltage swap of
the path's cells on the routed top, with FF hold checked on the
``out_ready`` paths, is the likely mend, and was not tried.

``make signoff-summary`` of R36: 14 of its 15 lines PASS and
``signoff: flat_timing FAIL (2)``; ``make signoff`` exited with status 2.
The other own checks:

- ``make hier-clock``: gclk skew 80.9 ps at SS (418.3 to 499.2 ps) and
  49.0 ps at FF; sclk 52.9 and 27.1 ps (limits 100 and 600 ps).
- ``make lane-inputs``: the views read hold below flat timing at every lane
  input, by 6.1 to 14.7 ps at SS and 3.5 to 6.7 ps at FF.
- Clock layers 93.5% of 5,763 um (lane, M5 and M6) and 92.7% of 6,294 um
  (top, M6 and M7); SLVT 10.2% and 9.8%; utilization 61.3% and 80.6%,
  channels 10.8 um; scan-sim 14 and 67 chains shift through (top chains up
  to 464 flops); four-state, flow and floorplan checks pass.

``make handoff``, beside the own checks: the eight hand-off SDCs read back
with PASS, and ``make handoff-clocks`` found every register clocked in all
eight sessions (5,008 registers at the top, 4,699 on gclk and 309 on sclk in
shift mode). ``make view-outputs``, its last step, and the top's
``--release`` run SO66 had not finished when this record was written.

The summary's status list
-------------------------

``make signoff`` clears ``build/status`` when it starts, runs every step
even after a failure, and fails if a sub-make failed. ``signoff-summary``
judges a list of the 15 expected statuses: both sign-off runs and the 13
own checks. It was run on a scratch status folder with ``STATUS=`` on the
command line (4617227):

- every status 0: 15 lines PASS, exit status 0;
- ``signoff_kura_tes`` removed, as when the top fails to build and its
  sign-off never runs: ``signoff: signoff_kura_tes FAIL (no status)``, exit
  status 2;
- an extra file ``stale_check``: ``signoff: stale_check FAIL (not
  expected)``, exit status 2.

In R34 the summary was not reached: the run was stopped after both
sign-offs had failed.
