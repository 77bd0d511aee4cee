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

The top-level bench is judged by ``signoff``'s mutant check, which plants
faults in the RTL itself (``runs/function_checks.rst``).
