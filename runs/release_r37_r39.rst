Release attempt R37 and sign-off run R39
========================================

Run R36's flat timing failed by 0.8 ps at SS on one input path of the top.
Commit 1006e73 tightens the gclk inputs' late budgets in the top's layout
stages (physical design notes, "Port budgets"). Run R37 built both levels
from a clean checkout of 1006e73 in one ``make signoff``, and R38 built them
again from a second clean checkout. The lane passed sign-off and flat timing
passed, but the top failed sign-off on two checks. Run R39 ran the sign-off
steps of ``make signoff`` on run T4, the top's finishing stage run again on
R36's databases with the new margin. This record gives what each run
measured.

How it ran
----------

- T4: the workspace of R36 at 1006e73, every source older than every
  database. With the top's GDS and threshold-voltage list removed, ``make
  top-final`` ran only the top's threshold-voltage and finishing stages and
  its GDS (21:32 to 21:45), then ``make flat-timing``. SO67 is the top's
  sign-off on T4 (``signoff run`` with ``--record`` and an ``--out`` of its
  own, 62 minutes at four cores beside R37 and R38).
- R37: fresh clone of 1006e73, ``build`` a link to an empty folder, eight
  stage threads, ``make signoff`` from 21:31. The lane's GDS followed at
  about 23:40 and its sign-off SO68 at 23:59; SO69 is its ``--release`` run.
  The top's GDS followed at about 00:50 and its sign-off SO70 at 01:49. A
  ``make flat-timing`` with a folder of its own ran on R37's databases
  beside SO70. R37 was stopped at 01:50, in its own checks, its top
  ``--release`` run and its ``make handoff``, since the top had failed.
- R38: a second fresh clone of 1006e73, ``make top-final`` from 21:46 to
  01:10, at eight stage threads beside R37.
- R39: the workspace of T4 at 5efe63e, with make rebuilding nothing. The
  status folder was cleared, and ``make signoff-lane``, ``make
  signoff-top`` and ``make -k own-checks`` ran side by side as three make
  calls from 01:52, then ``make signoff-summary`` and ``make pictures``.
  These are the steps of ``make signoff`` without its layout part; the
  target itself was not run as one command on T4.

R37 and R38
-----------

R38 equals R37 byte for byte: the lane's and the top's final netlists, DEFs,
SDCs and threshold-voltage lists, the top's synthesis netlist, and the top's
SPEF apart from its date line. R37's lane equals R36's in the same files, so
the lane of R36 (SO63) is the lane of a clean build of 1006e73.

.. list-table:: R37's sign-off
   :header-rows: 1

   * - Level
     - Result
     - Figures
   * - ``kura_lane`` (SO68, SO69)
     - SIGNOFF PASS, 28 checks; 29 with the release bars
     - as SO63: 19.68 mW, setup +4.2 ps, hold +5.5 ps, IR 0.54%, skew
       69.4 ps, latency 337.0 ps
   * - ``kura_tes`` (SO70)
     - SIGNOFF FAIL, 27 checks passed; electrical and clocks failed
     - 100.81 mW, setup +3.7 ps, hold +8.8 ps, IR 0.74%, skew 70.7 ps,
       latency 442.7 ps, port skew 55.58 ps

The two failures of SO70:

- Electrical: net ``_09359_``, one ``BUFx2`` (``_37649_``) driving ten
  ``AND3`` loads over 39.5 um, reaches 104.7 ps at SS against the 90 ps
  data-net limit (11 pins over), and one clock leaf input,
  ``clkbuf_leaf_4_gclk_east_tap_net/A``, reaches 90.5 ps at FF. The flow's
  own report counted 14 slew violations before the top's hold ECO and did
  not repair them; the hold ECO's slew repair found 4. R36's top had 9 and
  passed sign-off's check.
- Clocks: the gclk port skew at SS is 55.58 ps against 55.55 ps,
  ``scan_in_stage[18]`` being clocked 55.6 ps after the mean.

Flat timing on R37 passed at both corners: setup +3.7 ps at SS on a
register path (the scan input of
``u_output_buffer.g_flag_group[6].high_flags[8]``, behind 46 repeaters),
hold +16.2 ps at SS and +5.5 ps at FF, lane clock pins within 1.4 ps at SS
and 1.0 ps at FF. The input paths that failed in R36 now meet flat timing.

Neither failure was mended in this session: a mend changes the top's
finishing stage, and a new top sign-off takes about an hour. The likely
mends are the lane's repair switches in the top's finishing stage
(``HOLD_ECO_SETUP_MARGIN``, which repairs slew again after hold) and a
clock balance that holds the scan input stages within the port window.

T4 and R39
----------

T4's threshold-voltage stage swapped three hold cells from RVT to LVT,
among them ``hold19237`` on R36's failing path. The hold ECO then added 14
hold buffers, and 20 cells were added or resized in all. The flow's final
timing read setup +21.2 ps at SS and hold +4.8 ps at FF.

.. list-table:: T4's flat timing (``make flat-timing``)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +2.6 ps at ``u_output_buffer.out_data[58]`` (from ``out_ready``);
       register to register +22.3 ps
     - +16.2 ps
   * - FF
     - +206.0 ps
     - +5.5 ps, inside lane 0's result unit

.. list-table:: Sign-off on T4's databases
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - SO67, ``kura_tes``
     - SIGNOFF PASS, 29 checks
     - 100.94 mW with the lanes, setup +21.0 ps, hold +8.6 ps, IR 0.49%,
       skew 68.5 ps, latency 447.1 ps, port skew 52.1 ps, mutants 28 of 30
       and 18 of 20
   * - SO71, ``kura_lane`` (R39)
     - SIGNOFF PASS, 28 checks
     - as SO63
   * - SO72, ``kura_tes`` (R39)
     - SIGNOFF FAIL, 28 checks passed, ``levels`` failed
     - timing as SO67; power 22.22 mW, without the lanes
   * - SO73, ``kura_tes`` (R39)
     - SIGNOFF PASS, 29 checks
     - as SO67; ``make signoff-summary`` run again after it passed on all
       15 statuses

SO72 was started beside the lane's run SO71, against the Makefile's order,
in which the top's sign-off waits for the lane's. SO71 empties its report
folder first, so SO72 found no verdict of the lane's own run on the lane's
GDS (``levels``: "no run of its own has judged this GDS") and counted the
top's power without the lanes. ``make signoff-summary`` then failed on
``signoff_kura_tes`` alone; the other 14 statuses passed: the lane's
sign-off and every own check. SO73 is ``make signoff-top`` again after SO71.

The own checks on R39 read as on R36 except flat timing: hier-clock gclk
skew 80.9 ps at SS and 49.0 ps at FF; lane inputs below flat by up to
14.7 ps at SS and 3.5 to 6.7 ps at FF; clock wire above the leaves 93.5%
(lane) and 92.7% (top); SLVT 9.8% at the top; 14 and 67 scan chains shift
through.

R39 is not a clean build: the top's stages through its third ECO round are
R34's, built on the lane's views from before the lane's finishing-stage
slew ECO.

``make handoff`` on R39 redid the top's part: the top's four SDCs by mode
and corner read back with PASS, and every one of the top's 5,008 registers
has a clock in all four of its sessions. Its last step, ``make
view-outputs``, failed: the ``kura_tes`` view's latest ``out_*`` output at
SS reads 1.2 ps earlier than flat timing, against the 0.5 ps tolerance;
every other group, lanes' included, passed. ``make handoff`` therefore
ended with an error.
