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
caught the alignment sticky-bit mutant. Run ``spread`` then gained a second
stream, ``weight_shifts``, which lifted the top's draw from 27 to 28 of 30
(control mutants 18 of 20; lane draw unchanged at 29 of 30 and 18 of 20;
coverage unchanged). The survivors of the default draw after that change:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``lane_weights.sv:533``, ``late_factor`` bit 9 stuck at 0 in the
       normalizer of w (lane 2)
     - Caught by run ``spread``. Its second stream, ``weight_shifts``, puts
       w at 2^-13 to 2^-7 on inner triangle points and u, v, w, 1 - u and
       1 - v at 2^-9 and at 2^-6 to 1 on outer edges, each in all four lanes.
       The inner point at w = 2^-7 (fractional-even, inner factor 1032/256)
       is the one this mutant gets wrong.
   * - ``tes_distributor.sv:141``, fill credit check of lane 3, bank 1,
       stuck at 1
     - Not reached. A fill beat also needs a credit in the other fifteen
       banks. The other banks of lane 3 take the same beats and are read in
       turn by the gather, so bank 1 never trails them by more than one word.
       No write buffer held more than two words in any run, with or without
       the mutant; the mutant only lets a beat leave one cycle earlier.
   * - ``tes_reset_ctrl.sv:216``, ``active_count`` bit 0 inverted on its
       hold path
     - Changes timing only. The gclk side leaves reset one cycle later in
       about half of the resets and ``in_ready`` rises a cycle later. The
       interface gives no release latency to hold it to.
   * - ``lane_result.sv:237``, ``space_ok`` stuck at 1 (lane 1)
     - Not reached at one multiply-add unit. A lane starts an attribute at
       most once every 16 cycles, and each start takes at most two entries.
       In every run the queue held at most four entries when an attribute
       started, and the guard acts only at seven.
   * - ``lane_weights.sv:461``, ``capture_last`` reset inverted (lane 2)
     - Changes timing only. A weight set is ready one cycle after its last
       products are written, so only the first point after an idle lane is
       delayed (workload 11.422 to 11.435 cycles a point).
   * - ``lane_fp_mul.sv:73`` (lane draw), bit 6 of ``exponent_1`` stuck at 1
       in the flush and overflow test
     - Not reachable. Every nonzero weight product lies between 2^-54 and 1,
       so its exponent sum lies between 73 and 127, where bit 6 is already 1.
   * - ``lane_weights.sv:338`` (lane draw), ``active && build_quad`` stuck
       at 1 in the axis weight write
     - No effect at the ports. The extra writes happen only during triangle
       builds, which never read the axis weights, and every quad build writes
       each axis weight before it reads it.
   * - ``lane_weights.sv:195`` (lane draw), operand register enable stuck
       at 1 for the z factor
     - No effect at the ports. The register also loads in cycles that carry
       no value, and nothing takes the results of those cycles.

The timing-only survivors could be caught only if the interface gave a
release latency after reset or a point latency; it does not. The analysis of
the unreached ones used scratch probes of internal signals, which are not
part of the bench.

These are listed as open weaknesses of the bench, not waived. The ``--seed 2``
draw on the top passed its bars (27 of 30, 17 of 20) before and after the
``weight_shifts`` stream was added, with survivors in the header queue's read
handshake, the reset sequencer's release count, a constant of the fill unit
and the weight unit.
