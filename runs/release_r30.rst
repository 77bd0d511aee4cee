Release attempt R30 of release 1.2, second build R31
====================================================

Run R30 is the first complete release run of release 1.2, commit fea77ed.
It built both levels from a clean checkout in one uninterrupted ``make
signoff``, then ran ``signoff run --release`` at both levels, ``make
handoff`` and ``make pictures``. Run R31 built both levels to GDS from a
second clean checkout of the same commit, side by side on the same machine.
The lane signed off with its power goal met. The top missed three sign-off
items, so release 1.2 is not declared and release 1.1 (b2267dd, R24) stays
the release.

How it ran
----------

- Two fresh clones of fea77ed, each with ``build`` a link to an empty
  folder, eight stage threads and ``-j 6`` for each sign-off, as the
  Makefile pins them. Nothing was stopped, restarted or touched during
  either run. A CI run of fea77ed shared the machine for its first 30
  minutes.
- 01:46:53: ``make signoff`` (R30) and ``make lane-final top-final`` (R31)
  started together.
- About 02:56: lane GDS in both (1 h 9 min, three ECO rounds). 03:02:54:
  lane sign-off SO45 done. 03:02:54 to 03:15:12: ``signoff run
  signoff/kura_lane.toml --release`` (SO46), with its own ``--out``.
- 03:32:41: R31 ended with exit status 0. 03:33: R30's top GDS.
- 03:33:24: R30's top GDS. 04:05:43: top sign-off SO47 done with
  exit status 1; ``signoff run signoff/kura_tes.toml --release`` (SO48)
  started beside the own checks, with its own ``--out``.
- 04:23:21: ``make signoff`` ended with exit status 2 after 2 h 36 min:
  ``make signoff-summary`` listed ``signoff_kura_tes`` and ``flat_timing``
  as failing and every other line PASS. ``make handoff`` and
  ``make pictures`` followed. 04:36:57: SO48 ended with exit status 1.

Own checks
----------

The mutants that survive in SO45 and SO47 are the seven of release 1.1 (record
of the function checks), with the same counts: 29 of 30 and 18 of 20 in the
lane, 28 of 30 and 18 of 20 at the top.

``make signoff-summary`` of R30: clock_layers (93.7% of the lane's trunk wire
on M5 and M6, 93.7% of the top's on M6 and M7), flow_check and
floorplan_check at both levels, four_state, scan_sim (14 and 67 chains
shifted through), hier_clock, lane_inputs, slvt_share (9.8% and 11.4%) and
utilization_check (61.1% and 80.7%) PASS; flat_timing FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - R30
   * - ``make hier-clock``
     - gclk skew 84.4 ps at SS (418.8 to 503.2 ps) and 65.6 ps at FF; sclk
       42.7 and 24.5 ps; insertion 503.2 ps (limits 100 and 600 ps)
   * - ``make flat-timing``
     - FAIL. Setup -38.6 ps at SS, from ``scan_in[52]`` to the scan input of
       ``u_lane3/u_weights.g_mul[0].u_mul.save_sum_1[34]``, six endpoints;
       register to register +18.0 ps. Hold +15.3 ps at SS. The lanes' clock
       pins spread 26.6 ps at SS and 19.4 ps at FF (limit 10 ps): lanes 0
       and 1 at 140.4 to 147.5 ps early, lanes 2 and 3 at 121.8 to 124.1 ps
   * - ``make lane-inputs``
     - PASS: the views read hold below flat at every lane input, by 4.5 to
       38.4 ps

The flat setup miss is the sign-off's scan-input path timed through the
lane's netlist: flat timing reads it 36.6 ps worse than the view did. The
lanes' clock pins part because the west branch of the top's lane clock tree
carries twice R24's wire: 14.1 fF on ``lane_clock_feed_1`` against 7.3 fF,
and 24.8 fF on ``lane_clock_pair_1`` against 20.1 fF, in the same stretch of
the north strip as the drop below. Neither was looked into further.


Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - SO45
     - ``kura_lane``, ``--record``
     - SIGNOFF PASS, 28 checks (goals: die area, power 19.80 mW against
       22.0 mW); not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   * - SO46
     - ``kura_lane``, ``--release``
     - SIGNOFF PASS, 29 checks (record among them: 18 of 18 figures)
   * - SO47
     - ``kura_tes``, ``--record``
     - SIGNOFF FAIL: 26 checks pass, among them the goals (workload 11.42
       against 16.4 cycles a point, die area, power 101.1 mW against
       125.0 mW); failed: slack, crossings, ir; not applicable: frozen,
       antenna, rebuilt, faults, record
   * - SO48
     - ``kura_tes``, ``--release``
     - SIGNOFF FAIL: 27 checks pass, record among them; failed: slack,
       crossings, ir (the same three items)

The top's three failing items, as SO47 gives them::

    fail setup/func/SS: -0.002015 ns (at least 0), scan_in[52] to u_lane3/scan_in[10]; 1 of 12678 endpoints miss, by 0.002015 ns in all
    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_input_fifo.read_pointer[6] (gclk) to u_input_fifo.g_read_sync[6].u_sync.meta (sclk)
    fail drop/VSS: 2.8673 % (at most 1), 20.1 mV at clkbuf_3_5_0_gclk_strip_2_tap_net (273.996, 129.6)

Setup into lane 3's scan input
------------------------------

The path starts at ``scan_in[52]``, one of the top's scan ports at the north
centre (x = 360.7 um), and ends at lane 3's ``scan_in[10]``, which the lane's
pin placer put at the lane's east end (x = 637.4 um). Seven buffers, five of
them already SLVT ``BUFx12f`` or ``BUFx24``, carry it 277 um along the north
strip in 234 ps, after the port's 455 ps input delay, so it arrives 2.4 ps
late in the finishing stage and 2.0 ps late at sign-off. The global-route
stage read -29.9 ps there, and neither its repair nor the threshold-voltage
ECO, which found no faster flavour, closed it. The same path had room in
R24, whose lane clocked its first scan flops later (lane insertion 352.9 ps
against 340.0 ps).

A BUFx2 ahead of the lanes' clock root, placed by the finishing stage's
clock balance while the worst setup path ends at a lane pin, was tried on
R30's databases in a copy of its build folder (run X2). It raised the worst
setup from -2.4 to -1.9 ps and took the span of both levels' sinks to
115.6 ps, so it was taken out again; the change is not in the flow. The fix
left for the next build is the lane's pin placement: with its scan pins held
to the middle of its north edge, every lane's scan pins lie within about
230 um of the top's scan ports.

The FIFO's merged Gray bit
--------------------------

The read pointer's Gray code has the binary pointer's top bit as its own top
bit, so ``read_gray[6]`` and ``read_pointer[6]`` hold the same value, and
synthesis kept one register for both on the read side. The crossing then
leaves ``read_pointer[6]``, which the sign-off configuration's list of
crossings did not name. The list names it since, with the reason, and the
crossings check passes on R30's netlist (run X1, ``signoff run --only
crossings`` with its own ``--out``). Naming ``write_pointer[6]`` as well was
tried and failed the check, since a name that matches no crossing is an
error; on the write side synthesis kept both registers.

Static drop in the north strip
------------------------------

Every point over 0.5% of drop on VSS lies on one M1 rail, y = 129.6 um, from
x = 200 to 340 um, peaking at 20.1 mV at x = 274 um. On the same rail R24
read under 0.3 mV. The power grid's shapes and vias in a window over the
rail (x = 220 to 335 um, y = 128.5 to 130.7 um) are the same in both
databases, and the cells there draw about the same power (0.49 mW in R30
against 0.56 mW in R24). In the analysis's current report the VSS via
stacks above the rail stand at y = 130.14 um in R30 and at 130.68 um in
R24. The cause was not found.

SRAM clock gates
----------------

Each gated SRAM clock net at SS on R30's final databases and parasitics
(the flow's corner libraries, probe session), with the slew at the gate's
own output. A lane's insertion counts from its own clock pin, the top's from
its clock ports.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Clock
     - Driver
     - Slew at the pin
     - Insertion, SS and FF
     - Slew at the gate output
   * - lane ``g_bank[0].u_bank.u_ram/clk``
     - gclk
     - BUFx16f
     - 23.5 ps
     - 310.6 and 179.2 ps
     - 41.9 ps
   * - lane ``g_bank[1].u_bank.u_ram/clk``
     - gclk
     - BUFx16f
     - 23.4 ps
     - 323.4 and 191.6 ps
     - 41.8 ps
   * - lane ``g_bank[2].u_bank.u_ram/clk``
     - gclk
     - BUFx16f
     - 22.6 ps
     - 310.6 and 179.2 ps
     - 42.1 ps
   * - lane ``g_bank[3].u_bank.u_ram/clk``
     - gclk
     - BUFx16f
     - 24.2 ps
     - 325.2 and 192.5 ps
     - 43.9 ps
   * - ``u_header_queue.u_ram.u_macro/clk``
     - gclk
     - BUFx16f
     - 24.8 ps
     - 419.8 and 256.7 ps
     - 41.9 ps
   * - ``u_input_fifo.u_ram.g_slice[0].u_macro/wclk``
     - sclk
     - BUFx12f
     - 28.3 ps
     - 386.1 and 230.9 ps
     - 43.0 ps
   * - ``u_input_fifo.u_ram.g_slice[0].u_macro/rclk``
     - gclk
     - BUFx12f
     - 29.1 ps
     - 419.4 and 257.7 ps
     - 41.0 ps
   * - ``u_input_fifo.u_ram.g_slice[1].u_macro/wclk``
     - sclk
     - BUFx12f
     - 33.4 ps
     - 386.3 and 231.0 ps
     - 43.0 ps
   * - ``u_input_fifo.u_ram.g_slice[1].u_macro/rclk``
     - gclk
     - BUFx16f
     - 28.7 ps
     - 419.6 and 258.5 ps
     - 41.0 ps
   * - ``u_input_fifo.u_ram.g_slice[2].u_macro/wclk``
     - sclk
     - BUFx12f
     - 28.1 ps
     - 385.8 and 230.5 ps
     - 43.0 ps
   * - ``u_input_fifo.u_ram.g_slice[2].u_macro/rclk``
     - gclk
     - BUFx12f
     - 30.2 ps
     - 419.4 and 258.0 ps
     - 41.0 ps
   * - ``u_input_fifo.u_ram.g_slice[3].u_macro/wclk``
     - sclk
     - BUFx12f
     - 30.7 ps
     - 385.4 and 229.8 ps
     - 43.0 ps
   * - ``u_input_fifo.u_ram.g_slice[3].u_macro/rclk``
     - gclk
     - BUFx12f
     - 31.9 ps
     - 418.8 and 257.1 ps
     - 41.0 ps
   * - ``u_output_buffer.u_out_ram.u_high_half/clk``
     - gclk
     - BUFx16f
     - 22.7 ps
     - 457.7 and 269.7 ps
     - 41.2 ps
   * - ``u_output_buffer.u_out_ram.u_low_half/clk``
     - gclk
     - BUFx16f
     - 24.5 ps
     - 434.3 and 255.4 ps
     - 50.5 ps

The banks sit at the early end of the lane's registers (310.6 ps against a
mean of 340.0 ps at SS), as the tree stage aims 10 ps ahead of the mean and
routing moved the registers later. The gate outputs, ``ICGx1`` driving the
2.3 fF input of a BUFx16f, stand at 41 to 44 ps, and the output buffer's
low-half gate at 50.5 ps in this session, where sign-off's electrical and
clock checks passed.

Runs that led to it
-------------------

Release 1.2's RTL gates every SRAM clock (commit f5ac682). Its first clean
build did not reach sign-off, and three flow changes came out of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What happened
     - Change that followed
   * - R26
     - f5ac682
     - The lane's tree stage inserted 6,195 hold buffers (``BUFx2``), 648
       of them within 14 um of the west edge's north end, chains of ten on
       the spine inputs. The incremental global route after the global-route
       stage's repairs overflowed there by up to three tracks, and the stage
       stopped (GRT-0232). The clean-clone release attempt and its second
       build were stopped.
     - The repairing stages read the SDC after their wires, and the
       incremental routes may keep overflow for the full route to settle
       (a1d2fa5).
   * - R27
     - a1d2fa5
     - 6,166 hold buffers. The reference register of the port budgets, now
       chosen on estimated wires, still sat 20 ps ahead of the mean at FF,
       the nearest any register came to both corners' means. The final full
       route ended with congestion (GRT-0116).
     - Hold repair with the kit's HB delay cells (0da50cf): 1,483 hold
       buffers and a global route without overflow (probe Q20).
   * - R28
     - 0da50cf
     - Stopped in the lane's global route once probe Q21, on the same
       tree-stage database, showed result port registers 55.4 ps after the
       registers' mean at SS, against sign-off's port window of 55.5 ps.
     - The lane's earliest leaves are delayed in two passes to within 55 ps
       of the latest register (fea77ed): the worst port register 47.9 ps
       after the mean (probe Q23).
