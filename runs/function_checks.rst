Function checks (run F1)
========================

``make ci-function`` ran ``signoff run --only lock,design,bench,mutants,coverage``
on both levels at commit 714c1f9 (NUM_FMA 1). Both gave
SIGNOFF PARTIAL with every check run passing. The lane is tested where it
stands, through the top's bench, in all four copies.

.. list-table::
   :header-rows: 1

   * - Check
     - kura_tes
     - kura_lane
   * - bench
     - 12 of 12 runs pass; ``cycles_per_point`` 11.422
     - the same runs, through the top
   * - mutants, all
     - 27 of 30 caught (at least 26)
     - 29 of 30 caught
   * - mutants, control
     - 18 of 20 caught (at least 14)
     - 18 of 20 caught
   * - lines
     - 99.1% (1,551 of 1,565)
     - 99.5% (757 of 761)
   * - branches
     - 98.1% (661 of 674)
     - 99.1% (313 of 316)

The first draw, before runs ``fill_pressure``, ``contention`` and ``spread``
were added, left seven survivors on the top. ``spread`` (control points
between 2^-6 and 2^22, so that the adder's sticky bit decides roundings)
caught the alignment sticky-bit mutant. The survivors of run F1 and the
reason that no port-level test has caught them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``tes_distributor.sv:141``, fill credit check stuck at 1
     - With one multiply-add unit a lane reads each bank once every four
       cycles, so the write buffers drain faster than fill beats arrive and
       the credit check never holds a beat back, even with 8-attribute quads
       sent back to back (run ``fill_pressure``). It may bind at two or three
       units.
   * - ``tes_reset_ctrl.sv:216``, ``active_count`` bit 0 inverted
     - It delays the end of the reset sequence by at most one cycle, and the
       interface gives no release latency that a test could hold it to.
   * - ``lane_result.sv:237``, ``space_ok`` stuck at 1
     - The result queue has never been seen full: runs ``contention`` and
       ``backpressure`` finish in the same cycle with the guard stuck.
   * - ``lane_weights.sv:461``, ``capture_last`` reset inverted
     - It moves one weight set's timing by at most a cycle, which no output
       shows.
   * - ``lane_weights.sv:533``, ``late_factor`` bit stuck at 0
     - Not yet answered. A fractional-even triangle with an inner factor of
       1032/256 puts an inner point at w = 1/128 and may reach it.
   * - ``lane_fp_mul.sv:73``, ``lane_weights.sv:338`` and ``:195`` (lane draw)
     - Not yet answered; all three sit in the weight unit's sequencing.

These are listed as open weaknesses of the bench, not waived. The ``--seed 2``
draw on the top also passed its bars (27 of 30, 17 of 20), with survivors in
the header queue's read handshake, the reset sequencer's release count, a
constant of the fill unit and the weight unit.
