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

Lane testbench in CI (run F2)
-----------------------------

A mutant of ``lane_gather.sv`` line 436 turns the component that each unit's
term reads from ``phase - OFFSET`` into ``phase + OFFSET``. The offset is the
unit number at three multiply-add units and 0 otherwise, and 2 equals -2
modulo 4, so only unit 1 at ``NUM_FMA`` 3 changes. ``signoff`` builds the
package's ``NUM_FMA`` of 1, so neither its bench nor its mutant draws can
reach the line. The lane testbench (``tb/unit/lane/run.sh``), which builds
``kura_lane`` at one, two and three units against the bit-exact model, was not
part of CI.

Unit 1 still reads a bank that no other unit reads in the same cycle, but its
x and y sums take the z and w components of its control points. Its
z and w sums take x and y, times the weight of the unit's next control point,
because the weight register loads with the read of component 0, which now comes
two cycles late. Every inner point is therefore wrong in all four components.
Edge points stay right, since units 1 and 2 add only skipped terms there. A
scratch evaluation of the model with this order and these weights gives the
mutant's first wrong half-beat bit for bit.

``make ci`` now runs the lane testbench as ``make ci-unit``, after the model's
self-tests and before the function checks. On a copy of the RTL with the
mutant, the three-unit run fails at the first inner point of the first patch,
and at all 94 inner-point values (seven inner points in each of five patches
with 1, 3, 3, 1 and 2 attributes, and 24 back-to-back inner points), while all
96 edge points pass::

   lane test: NUM_FMA 3, reset at cycle 0 (0 for none)
   lane tb: ERROR half-beat 33: got slot 16 high 0 data c2e436374454c3c4c2222992bfef0868, expected slot 16 high 0 data c2ec6d6bc0b8f559c1f47868439017dd
   lane tb: FAIL with 94 errors
   make: *** [Makefile:164: ci-unit] Error 1

.. list-table::
   :header-rows: 1

   * - Lane testbench run
     - Unmodified RTL
     - Mutant
   * - ``NUM_FMA`` 1
     - PASS, 440 half-beats
     - PASS
   * - ``NUM_FMA`` 2
     - PASS, 440 half-beats
     - PASS
   * - ``NUM_FMA`` 3
     - PASS, 440 half-beats
     - FAIL with 94 errors
   * - ``NUM_FMA`` 2, reset at cycle 1,500
     - PASS
     - not run, the script stops at the first failure
   * - ``NUM_FMA`` 2, four-state (Icarus)
     - PASS
     - not run
   * - ``make ci-unit``
     - exit 0 in 52 s
     - exit 2 in 33 s

The 52 s were measured from an empty build folder and an empty home folder,
with Verilator on two threads. They add to CI in series, since the step runs
before the function checks and the layout. The full ``make ci`` was not run
again with the new step.

The lane testbench at two and three units does not reach the ``space_ok``
survivor of ``lane_result.sv`` listed above either. All five runs pass with
it stuck at 1. The other unit tests under ``tb/unit/`` stay outside CI (about
5 min in series). Except for ``lane_combine`` at two and three units, which the
lane testbench also builds, they test modules at the settings that the
sign-off bench runs at the top.
