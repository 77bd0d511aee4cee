Clean runs R48 and R49
======================

Both runs built both levels in one uninterrupted ``make signoff`` from a
fresh clone, ``build`` an empty folder, at the Makefile's defaults (eight
stage threads, ``-j 6`` for each sign-off). They follow the clock-path slew
runs R44 to R47, which have their own record.

R48: commit 77a49e6
-------------------

R48 ended after 2 h 40 min with exit status 2, in the top's finishing
stage. Its logs are not kept; this record holds the lines that it printed.

- The lane signed off as in trial C3: ``SIGNOFF PASS kura_lane: 28
  passed`` (19.817 mW, setup +10.6 ps, hold +7.9 ps). ``make
  electrical-lane`` on its final netlist and SPEF found 3 of 8,271
  clock-path pins over 50 ps at SS in each mode, and none at TT or FF.
- The top's finishing stage stopped in its first hold round, on each of
  make's three tries:

  .. code-block:: text

      clock_split: gclk_trunk split, 4 of 8 sinks to gclk_trunk_root_split at (285.6, 135.1) um
      clock_slew: register_clock_delay_0 upsized to BUFx6f_ASAP7_75t_L
      Error: finish.tcl, 36 domain error: argument not in valid range

- No top GDS was written, so ``make signoff-summary`` gave ``FAIL (no
  status)`` for the top's sign-off and for all 15 own checks.

Cause: the clock net split cut a slow net's sinks at the median and placed
the second ``BUFx24`` at the mean position of the far group. The net
``gclk_strip_0_trunk_1`` has one sink, 80 um from its repeater, and its
driver lay beyond that sink, so the far group was empty and the mean
divided by zero. Had the driver lain before the sink, the split would have
moved the only sink to the new buffer and left the old one without a load.

Commit 234d5ca leaves a net with fewer than two sinks unsplit, so each half
keeps a sink. It also leaves whole a top leaf whose registers all lie over
30 um from the driver, where the tree stage's leaf split would have moved
every load to the copy. The lane's far-end buffers of its tree stage need
no such guard: the farthest load always lies beyond half the reach, and the
driver keeps the new buffer as its load.

R49: commit 234d5ca
-------------------

How it ran:

- 17:18:51 ``make signoff`` started. The lane's GDS came at 19:16 and its
  views at 19:17; its sign-off SO87 (``--record``) ended at 19:29. SO88,
  the lane's run with the release bars (``--release``, its own ``--out``),
  ran from 19:29 to 20:11 beside the top's build.
- The top's threshold-voltage list came at 19:50, and its finishing stage
  stopped at 20:22. ``make signoff`` exited 2 at 20:22, and ``make
  electrical`` and ``make handoff``, run after it, failed for want of the
  top's final files.

The lane's finishing stage made the same edits as in trial C3 (14 and 4
nets split in its two rounds, none with fewer than two sinks) and read the
same figures: setup +12.3 ps at SS, hold +24.8 ps at SS and +5.8 ps at FF.
Its sign-off figures equal SO86's, and the ``--record`` run left
``runs/signoff.csv`` as it stood. ``make electrical`` found the same 3
clock-path pins over 50 ps at SS in each mode as on C3, and none at TT or
FF.

Both lane sign-off runs list the ``lock`` check as not applicable, since
the clone lay where no locked copy stands beside it, so SO87 counts 27
checks and SO88 28; ``signoff lock`` in the working copy passes (0 of 51
locked files missing or changed).

The top's first hold round split 10 of 11 slow clock nets in its second
pass and left ``gclk_strip_0_trunk_1`` whole, as it has one sink, so the
pass that had stopped R48 ran on. The round then added or resized 186
cells, and its detailed route stopped in the second iteration:

.. code-block:: text

    [ERROR DRT-1231] Pin u_output_buffer.g_queue_entry\[2\].beat\[159\]$_DFF_P_/SI does not have access point
    Error: finish.tcl, 36 DRT-1231

The flop had kept its place: the round locks every cell that it did not
add or resize while it legalizes. Its scan input had been routed in every
earlier stage, so a new or resized cell placed against it is the likely
cause. The placement at the fault was not kept, so this was not shown.
``make signoff-summary`` gave PASS for the lane's sign-off and ``FAIL (no
status)`` for the top's and for all 15 own checks, which wait for both
levels' GDS.

Trials C4 to C6: the top's finishing stage on R49's databases
-------------------------------------------------------------

Each trial ran, in a fresh clone of its commit with a copy of R49's build
folder, the top's finishing stage alone (make with the top's
threshold-voltage list and last ECO database marked old), then ``make
signoff-top`` and ``make electrical``. None is a clean run.

C4, commit f5c8416 (new and resized cells legalized with a site of padding
on each side, at the top only): the first round added or resized 186
cells as in R49 and routed to no violation, and the second round added 56.
The final extraction read setup -4.3 ps at SS, hold +24.2 ps at SS and
+5.7 ps at FF, and no slew or capacitance miss. Its sign-off SO89 failed
on two items (26 checks passed):

.. code-block:: text

    fail setup/func/SS: -0.004251 ns (at least 0), u_reset_ctrl.sclk_state[1]$_DFF_P_/QN
         to u_input_fifo.port_data[195]$_DFF_P_/SI; 1 of 12840 endpoints miss
    fail port_skew/func/SS/sclk: 0.056198 ns (at most 0.04545), scan_out_stage_66/CLK at 0.4312,
         mean 0.375; 1 of 259 port registers over

- The setup path is a scan hop through 27 buffers from the reset
  controller to an input FIFO port register, whose clock arrives 139 ps
  earlier than the launch. The second round had begun at +1.7 ps of setup
  at SS on the first round's wires, and the stage repaired no setup at the
  top.
- The sclk registers spread from 351.9 to 431.2 ps at SS around a mean of
  375.0 ps in the stage's own report, where the global route had left them
  at 393.4 to 444.1 ps around 412.6 ps. The first round's clock balance
  took a buffer out of three late sclk taps; its clock slew edits then
  upsized the sclk trunk root to ``BUFx24`` and split the trunk, whose
  second root's input read 67.9 ps at SS (below). C6, which keeps the
  trunk as built, brought the latest sclk register 30 ps earlier, so the
  trunk edit is the likely cause.
- ``make electrical``: 3 clock-path pins over 50 ps at SS in each mode,
  worst ``sclk_trunk_root_split/A`` at 67.95 ps and ``sclk_trunk_root/A``
  at 64.74 ps, and none at TT or FF. SO89's power is 101.55 mW for the
  top with its lanes, hold +6.8 ps, clock skew 79.3 ps, latency 436.9 ps.

C5, commit 7a50ff8 (C4 with setup repaired to 10 ps before each round's
hold repair): the final extraction read setup +16.1 ps at SS, hold
+24.2 ps at SS and +5.7 ps at FF, and two slew misses: the setup repair
left a ``BUFx24`` repeater net at 97.3 ps, the top of its ladder. Its
sign-off SO90 passed ``slack`` (setup +13.9 ps, hold +6.8 ps) and failed ``electrical`` (the scan-enable
inputs of two input FIFO clock gates at 96.2 and 90.8 ps at SS, against
90 ps) and ``clocks`` (the same sclk port register, 56.2 ps after the
mean). Its ``make electrical`` was stopped once C6 had routed.

C6, commit 1c3ee0f (C5 with the top's trunk roots, repeaters and taps kept
as built by the clock slew edits): the first round split 1, 7 and 3 clock
nets in its passes and added or resized 189 cells, the second split 4 and
added or resized 57, and every route ended with no violation. The final
extraction read setup +17.3 ps at SS, hold +8.0 ps at SS and +5.8 ps at FF,
no slew or capacitance miss, and sclk registers at 334.6 to 401.1 ps at SS
around a mean of 357.5 ps (43.6 ps from the mean to the latest). Its
sign-off SO91 passed (SIGNOFF PASS, 28 checks, ``lock`` not applicable as
in SO87): 101.52 mW for the top with its lanes, setup +16.1 ps at SS, hold
+6.8 ps at FF, clock skew 66.5 ps, latency 446.8 ps, port skew 43.6 ps
against sclk's 45.45 ps, clock-pin slew 23.2 ps at TT, IR drop 0.75%,
34,680 cells placed, and the bench at 11.42 cycles a point. Its
``--record`` run wrote the top's rows of ``runs/signoff.csv``, which now
hold SO91's figures beside the lane's from SO87.

The own checks ran on C6's databases with R49's lane (``make -k
own-checks``, with the lane's sign-off status of SO87):

- flat timing PASS: setup +17.3 ps at SS on the same sclk scan input, hold
  +16.5 ps at SS and +6.8 ps at FF;
- hier-clock PASS: gclk skew 94.8 ps at SS (407.8 to 502.6 ps) and 67.6 ps
  at FF, sclk 66.5 ps and 25.5 ps, against 100 ps;
- lane inputs, SLVT share (10.1% lane, 9.6% top), utilization (61.4% lane,
  80.6% top with the lanes), clock layers (90.9% of 5,878 um on M5-M6 in
  the lane, 91.9% of 6,440 um on M6-M7 at the top), flow and floorplan
  checks and the four-state run: PASS;
- scan shift: FAIL at first. The simulation had a model for ``ICGx1``
  alone, and the finishing stage's clock gate ladder places ``ICGx2`` to
  ``ICGx5``, so Verilator stopped on a missing module. Commit 2ff42dd
  models every size in each flavour; run again, it flushed the lane's 14
  chains and the top's 67 with no wrong bit (PASS);
- ``make electrical``: the lane as in R49 (3 pins at SS, FAIL); the top
  FAIL with 9 clock-path pins over 50 ps at SS, 7 at TT and 7 at FF in each
  mode, all of them trunk repeater inputs, which the edits now keep as
  built: the four gclk repeaters fed by the gclk trunk root at 69.57 to
  69.69 ps, the three sclk ones at 53.65 to 53.74 ps and two east gclk
  repeaters at 52.10 and 52.13 ps at SS (64.37 ps worst at FF).

Not run on C6: ``make handoff`` and the pictures. No clean ``make
signoff`` of 1c3ee0f or a later commit has run.
