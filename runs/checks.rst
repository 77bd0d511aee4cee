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

The top-level bench is judged by ``signoff``'s mutant check, which plants
faults in the RTL itself (``runs/function_checks.rst``).
