Trials T5 to T7 and sign-off runs R40 and R41
=============================================

The clean build R37 of 1006e73 failed the top's sign-off (SO70) on three
items: one data net at 104.7 ps at SS against the 90 ps slew limit, one clock
leaf input at 90.5 ps at FF, and the gclk port skew at 55.58 ps against
55.55 ps. Trials T5 to T7 ran the top's finishing stage alone on R37's
databases with the mends, and SO74 signed T6 off. Run R40 built both levels
from a clean clone in one ``make signoff``, and R41 ran ``make signoff``
again in its workspace once the top's finishing stage had been built with
the wrong settings (below). This record gives what each run measured.

Causes
------

- The data net: the hold ECO's ``repair_design`` has no wire estimate
  (EST-0027), so it counted 4 of the 14 slew misses that the extracted wires
  showed. The flow's own extraction read the net at 104.7 ps, as sign-off
  did: one ``BUFx2`` (``_37649_``) drives ten ``AND3`` over 39.5 um.
- The clock leaf input: the east tap's leaf net behind a ``BUFx24``
  (``clknet_1_1__leaf_gclk_east_tap_net``) carries six leaf buffers, a
  register's branch buffer 65 um out, and the wire between them. The top's
  clock upsizing stops at ``BUFx24``; the lane's split of such nets was not
  asked for at the top.
- The port skew: the tree stage puts a chain of 18 ``BUFx2`` ahead of the
  strip 3 tap, which lines it up with the lanes. Its 29 scan stage flops on
  port paths came out 53.3 to 55.6 ps after the gclk mean at SS, the latest
  gclk sinks of the top.

Mends, in the top's finishing stage (``flow/kura_tes/stages.mk``):

- ``SIGNAL_UPSIZE_SLEW=80``: the driver of a signal net with an input over
  80 ps on the extracted wires moves one step up its drive ladder, before
  and after the hold repair (``flow/scripts/signal_slew_eco.tcl``).
- ``CLOCK_SPLIT_SLEW=80``: the lane's split of slow ``BUFx24`` clock nets.
- ``CLOCK_BALANCE_GCLK_LATE=45``: after the balance, a gclk tap's last chain
  buffer comes out while the tap's latest register lies over 45 ps after the
  gclk mean at SS, unless setup at SS falls under 8 ps.
- ``HOLD_ECO_ROUNDS=2``: a second hold round on the extracted wires of the
  first (added after T5, below).
- The finishing stage reports the slew and capacitance misses of its final
  extraction.

How it ran
----------

- T5 (working tree equal to 48d57d8 in ``flow/``): a clone with ``build``
  linking R37's lane and the top's earlier stages, and a copy of R37's top
  stage folder; the top's finishing stage and GDS alone, at eight stage
  threads, from 04:08.
- T6 (66b663f in ``flow/``): the same with the second hold round, from
  04:26. ``make flat-timing`` ran on T6 with R37's lane, and SO74 is the
  top's sign-off on T6 (``signoff run`` with an ``--out`` of its own, no
  ``--record``; its ``levels`` check read R37's lane sign-off SO68).
- T7 (3ed9386): the same as T6 in a second copy of R37's folder, after the
  scripts were refactored (one set of tap-chain procedures, one slow-net
  driver search).
- R40: fresh clone of 48d57d8, ``build`` a link to an empty folder, eight
  stage threads, ``make signoff`` from 04:08:17, beside the trials. The
  clone checked out 66b663f at 04:56:44 and 3ed9386 at 06:00:57, while the
  lane was in its ECO rounds; neither level's finishing stage, the only
  stage that reads the scripts these commits change, had started, and the
  top had not started at all. The scripts were therefore read at 3ed9386.
  But make reads ``flow/kura_tes/stages.mk``, which holds the top's
  finishing settings, when it starts: the running make kept 48d57d8's
  settings, without ``HOLD_ECO_ROUNDS``. The lane's GDS followed at 06:37
  and its sign-off SO75 at 06:55; SO76 is its ``--release`` run. The top's
  finishing stage ran one hold round (07:29 to 07:42) and read hold -3.7 ps
  at FF, T5's miss. R40 was stopped at 07:54, 12 minutes into the top's
  sign-off, which was discarded.
- R41: in R40's workspace at 3ed9386, the top's GDS removed, ``make
  signoff SIGNOFF_JOBS=10`` from 07:55:04. Make ran the top's finishing
  stage and GDS again with 3ed9386's settings, the lane's sign-off (SO77)
  beside it, then the top's sign-off (SO78), every own check and
  ``make signoff-summary``; ``make handoff`` started when the top's status
  landed, and ``make pictures`` after ``make signoff``. Every result of R41
  comes from the files of 3ed9386. The sign-off job count changes how many
  checks run at once, not what they read.

T5 to T7
--------

.. list-table:: The top's finishing stage on R37's databases (flow's final timing)
   :header-rows: 1

   * - Trial
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Slew misses
   * - R37 (before)
     - +3.7 ps
     - +7.2 ps
     - +6.7 ps
     - 14 before the hold ECO; 12 pins at sign-off
   * - T5
     - +12.1 ps
     - +10.6 ps
     - **-3.7 ps**
     - 0
   * - T6
     - +12.1 ps
     - +10.6 ps
     - +8.3 ps
     - 0
   * - T7
     - as T6
     - as T6
     - as T6
     - 0

In T5 the balance took ``gclk_strip_3_tap_balance_17`` out (the tap's
registers had reached 498.3 ps, 56.1 ps after the mean of 442.0 ps); the top's
registers then spanned 418.0 to 479.7 ps at SS. The split moved 3 of the 7
sinks of the east tap's leaf net onto a second ``BUFx24``. Four signal
drivers moved from ``BUFx2`` to ``BUFx3``, ``_37649_`` among them; the two
others with inputs at 90.0 ps drive the repeater chain of the scan input of
``u_output_buffer.g_flag_group[6].high_flags[8]``, R37's worst flat-timing
path. The hold repair added or resized 75 cells.

T5 missed hold at FF by 3.7 ps, from ``u_output_buffer.out_data[190]`` to
the scan input of ``out_data[194]``: the launching flop sits on the lighter
half of the split net (its leaf at 239.0 ps) and the capturing flop on the
other branch of the tap (309.8 ps). The hold repair ran before the split was
routed, on the split nets' old parasitics. T6's second round, on the
extracted wires of the first, added three cells and routed six nets again.

T7 equals T6 byte for byte: the top's final netlist, DEF and SDC, and its
SPEF apart from the date line (the GDS differs in its header's date).

Flat timing on T6 with R37's lane: setup +12.1 ps at SS, on the scan input of
``high_flags[8]`` (R37: +3.7 ps on the same endpoint); hold +16.2 ps at SS
and +5.5 ps at FF (inside lane 2's fill unit and lane 0's result unit); lane
clock pins within 1.4 ps at SS and 1.0 ps at FF. PASS at both corners.

.. list-table:: SO74, the top's sign-off on T6
   :header-rows: 1

   * - Figure
     - SO70 (R37)
     - SO74 (T6)
   * - Verdict
     - SIGNOFF FAIL, 27 checks passed
     - SIGNOFF PASS, 30 checks
   * - Setup, hold (worst over corners and modes)
     - +3.7 ps, +8.8 ps
     - +11.6 ps, +8.8 ps
   * - Slew misses (SS, FF)
     - 11, 1
     - 0, 0
   * - gclk port skew at SS
     - 55.58 ps (``scan_in_stage[18]``)
     - 35.03 ps (the same flop, at 480.2 ps against a mean of 445.2 ps)
   * - Clock skew, latency
     - 70.7 ps, 442.7 ps
     - 51.9 ps, 445.2 ps
   * - Power with the lanes, static drop
     - 100.81 mW, 0.74%
     - 100.82 mW, 0.74%
   * - Mutants (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

R40 and R41
-----------

R40's lane equals R37's and R38's byte for byte: final netlist, DEF, SDC and
threshold-voltage list, and SPEF apart from its date line. SO75 passed it
(28 checks) and SO76 with the release bars (29 checks): 19.68 mW, setup
+4.2 ps, hold +5.5 ps, IR 0.54%, skew 69.4 ps, latency 337.0 ps, port skew
33.0 ps, as SO68.

R40's top reached its finishing stage with a tree-stage database equal to
R37's. That stage, with 48d57d8's settings, ended at setup +12.1 ps at SS
and hold +10.6 ps at SS and -3.7 ps at FF, as T5 did. R41's run of it, with
3ed9386's settings, ended as T6 and T7: setup +12.1 ps, hold +10.6 ps at SS
and +8.3 ps at FF, no slew or capacitance miss. Its final netlist, DEF,
threshold-voltage list and SPEF (apart from the date line) equal T7's; its
SDC holds the same lines, but the two derate lines of the input FIFO's SRAM
stand in another place (T7 read R37's lane views, R41 its own).

.. list-table:: R41's sign-off (``--record``)
   :header-rows: 1

   * - Level
     - Result
     - Figures
   * - ``kura_lane`` (SO77)
     - SIGNOFF PASS, 28 checks
     - as SO68 and SO75
   * - ``kura_tes`` (SO78)
     - SIGNOFF PASS, 29 checks
     - as SO74: 100.82 mW with the lanes, setup +11.6 ps, hold +8.8 ps, IR
       0.74%, skew 51.9 ps, latency 445.2 ps, gclk port skew 35.03 ps, clock
       slew 22.7 ps at TT, mutants 28 of 30 and 18 of 20; 34,793 cells placed

SO74 counted 30 checks: without ``--record``, its ``record`` check compared
its figures with the committed sign-off table and passed; with ``--record``
that check writes the table and is not applicable.

``make signoff`` in R41 ran from 07:55:04 to 09:23:31 and exited 0;
``make signoff-summary`` listed all 15 statuses as PASS. The own checks on
R41 read as on T6: flat timing setup +12.1 ps at SS (the scan input of
``high_flags[8]``), hold +16.2 ps at SS and +5.5 ps at FF, lane clock pins
within 1.4 ps and 1.0 ps; hier-clock gclk skew 76.5 ps at SS (412.0 to
488.5 ps) and 54.7 ps at FF, sclk 48.0 ps and 34.5 ps; lane inputs below
flat by 6.2 to 14.9 ps at SS and 3.6 to 6.2 ps at FF; clock wire above the
leaves 93.5% (lane) and 92.3% (top); SLVT 10.2% (lane) and 9.9% (top);
utilization 61.3% and 80.6%; 14 and 67 scan chains shift through. The only
setting that differs between 48d57d8 and 3ed9386 is ``HOLD_ECO_ROUNDS`` in
the top's finishing settings, so every stage of R40 that R41 kept ran as
3ed9386 would run it.

``make handoff`` ran from 08:53:45, when the top's status landed, to
09:39:02 and exited 0: the eight SDCs read back with PASS, every register of
both levels has a clock in every session (5,008 at the top), and ``make
view-outputs`` passes. The top's ``out_*`` at SS reads 780.6 ps on the view
against 778.4 ps flat, 2.2 ps pessimistic with the late guard at 8 ps (R39:
1.2 ps kind at 6 ps). The largest excess left is 0.1 ps, the lanes' spine
hold at SS, inside the 0.5 ps tolerance.
