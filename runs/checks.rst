The project's own checks on bad inputs
======================================

Every check that the project writes was run once on an input made wrong on
purpose, and failed. The bad inputs lived in scratch copies under ``build/``
and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``python3 model/test_model.py``
     - one patch of a shared pair accumulated in the reverse order
     - 6 of 42 shared-edge points differ; the test fails
   * - ``tb/four_state/run.sh``
     - a copy of the RTL with the reset of the output buffer's valid flags
       removed
     - ``out_valid is unknown`` about 9 ns after release; exit 1
   * - ``make floorplan-check``
     - a copy of the placed lane with bank 0 turned to R0
     - ``FAIL: 3 of 4 banks face the gather column``; exit 2
   * - ``make flow-check``
     - the lane's SDC with ``set_input_delay`` on a port that does not exist
     - ``[WARNING STA-0366] port 'no_such_port' not found``,
       ``flow_check: FAIL with 1 failures``; exit 2
   * - unit tests in ``tb/unit/``
     - for each unit, deliberate faults in a copy (for example freeing lane
       storage before the lanes report, no rollback on abandon, round to
       nearest even broken, a skipped term adding +0, one edge comparison
       inverted)
     - every fault reported as a mismatch

   * - ``tb/scan/run_scan.py`` (``make scan-sim``)
     - the lane's chain list of run R3 with chain 3 one flop too long
     - ``scan: FAIL, 1 of 14 chains`` and an assertion failure in
       ``scan_shift_tb``; exit 1 (the true list passes: ``scan: PASS, 14
       chains``)
   * - ``make lane-clock-layers``
     - none needed: the routed lane of run R3 itself
     - ``trunk wire on M5-M6: 87.5% of 5198.5 um, required 90%: FAIL``;
       exit 1. This is a real miss, listed as open.

   * - ``make flat-timing``
     - a copy of the top netlist and SPEF with a BUFx2 ahead of
       ``u_lane2``'s ``gclk`` pin
     - ``lane clock pin spread 13.0 ps, limit 10.0 ps`` (1.3 ps without it),
       ``FF FAIL``; exit 2
   * - ``make flat-timing``
     - the top SDC with gclk at 700 ps
     - ``worst setup slack -151.7 ps`` at FF, ``FF FAIL``; exit 2
   * - ``make hier-clock``
     - a copy of the top with four HB4xp67 cells ahead of ``u_lane2``'s
       ``gclk`` pin
     - ``failed: gclk insertion 1056.7 ps`` (559.1 ps without them),
       ``SS FAIL``; exit 2
   * - ``make slvt-share``
     - a copy of the routed lane with every RVT cell swapped to SLVT
     - ``failed: lane: SLVT share 72.5%``, ``FAIL``; exit 2
   * - ``make utilization-check``
     - a copy of the placed top with ``u_lane2`` moved 2.16 um west, and one
       with ``u_lane1`` turned to MY and moved up
     - ``channel u_lane1 to u_lane2: 8.640 um, at least 10.8 um``;
       ``u_lane1 in MY, not R0``, ``lanes on 2 different rows``; ``FAIL``,
       exit 2
   * - ``make flat-timing``, ``make hier-clock``
     - a top netlist whose lanes have 14 scan bits where the top connects 12
       (run R4), and a lane SPEF read while the flow rewrote it
     - ``linking kura_tes raised 8 problems``; ``syntax error``; exit 2 (a
       check that cannot run fails)
   * - ``make lane-inputs`` (``flow/checks/lane_inputs_compare.py``)
     - probe Q12's reports of R20 compared with a margin of 10 ps in place of
       17 ps
     - ``lane_inputs: failed: SS u_lane3 result: views overstate hold by
       16.2 ps, over the 10 ps margin`` and five more such lines,
       ``lane_inputs: FAIL``; exit 1
   * - ``make handoff-reports`` (``flow/scripts/timing_report.tcl``)
     - the lane's SDC with the scan ports false-pathed; an empty lane SPEF;
       a lane SPEF with one net removed
     - ``scan has no setup path in shift mode``, ``missing or empty`` and
       ``no parasitics on the loaded net of ...``; exit 2 each
       (record of the hand-off timing reports of R20)
   * - ``make handoff-reports`` (``flow/checks/clock_layers.tcl`` report)
     - ``sclk`` given as a clock port of the lane
     - ``no clock port sclk``; exit 2
   * - ``make handoff-sdc`` (``flow/checks/handoff_sdc.tcl``)
     - the lane's func SDC with ``lane_idd[0]`` in place of ``lane_id[0]``
     - ``[WARNING STA-0366] port 'lane_idd[0]' not found.`` three times,
       then ``3 warnings`` and FAIL; exit 2 (record of the hand-off SDC of R20)
   * - ``make seq-liberty`` (``flow/scripts/seq_liberty.py``)
     - the stock RVT SS SEQ file with one clock gate condition deleted, and
       the sign-off's copy with all ten blanked
     - ``has 9 GCLK arc conditions, not 10`` and ``has 0 GCLK arc
       conditions, not 10``; exit 1 (run H3)
   * - ``make handoff-reports`` (``flow/scripts/timing_report.tcl``)
     - the stock SEQ files in place of the copies, lane in shift mode
     - ``failed: 5319 registers with no clock arrival in shift mode``,
       ``FAIL``; exit 2 (run H3)
   * - ``make handoff-clocks`` (``flow/checks/handoff_clocks.tcl``)
     - R22's lane shift SDC read with the stock SEQ files
     - ``failed: 5319 of 6390 registers have no clock``, ``FAIL``; exit 2
       (run H3)
   * - ``make electrical`` (``flow/checks/electrical.tcl``)
     - the final databases of run R44, a clean build of commit 8b37900
       whose clock trees leave pins over the SDC's 50 ps clock-path limit
     - ``slew/func/SS: 103 pins over; worst
       clkbuf_4_9_0_u_gather.g_queue[2].u_queue_gate.gated_clk/A 73.7721``
       at the lane and ``slew/func/SS: 63 pins over`` at the top, one FAIL
       line for each mode and corner; exit 2 (record of the clock-path slew
       runs R44 to R47)

The top-level bench is judged by ``signoff``'s mutant check, which plants
faults in the RTL itself (``runs/function_checks.rst``).
