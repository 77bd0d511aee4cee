Views against flat timing, runs V1 to V5
========================================

A Liberty view written by ``write_timing_model`` gives each output one
clock-to-output arc, with the delay of the latest path. A parent that reads
the view times hold from that output on the latest path as well. These runs
measure how much kinder the views are than flat timing, add an early arc to
every output, and set the lane pins' hold uncertainty from what is left. All
of them use R22's routed databases, read in place, and write only under the
build folder.

Measurement on R22's views (V1)
-------------------------------

``make view-outputs`` times every output group at SS and FF twice. On the
views it links the top's netlist with the lane views, and a wrapper around the
``kura_tes`` view with the top's clocks, loads and derates. Flat, it links both
levels' netlists and SPEF with the top's SDC. A lane output counts from its
lane's ``gclk`` pin and a top output from its clock port. On R22's views the
check failed on every lane group and every top group::

    SS     u_lane2  scan    gclk        430.6      409.1        21.5      682.8     678.3         -4.5
    SS     kura_tes ready   sclk        531.4      518.2        13.2      637.6     648.1         10.5
    view_outputs: failed: SS u_lane2 scan (gclk): the view's earliest output is 21.5 ps later than flat
    view_outputs: FAIL

The columns are the view's and flat's earliest output, their difference, the
view's and flat's latest output, and flat's latest less the view's.

Early arcs (V2)
---------------

OpenSTA was tried first on a two-cell Liberty file with two ``rising_edge``
arcs from the clock to the output, at 500 ps and 400 ps. It kept only the
first arc, for both max and min. With ``sdf_cond : "early"`` on the second
arc, and no ``when``, it kept both, and OpenSTA and OpenROAD gave 500 ps for
setup and 400 ps for hold.

The views stage now copies each clock-to-output arc as such an early arc,
with the late table less the spread between the latest and earliest arrival
at the port for each output edge. The spread is measured before the derates
are set, in the same session. The stage stops on an output whose net does not
have exactly one driver. The lane's views from R22's routed lane (``make
lane-views``) and the top's from R22's routed top (the hand-off rule) were
written at SS, TT and FF::

    views: early arcs added to 532 outputs, at most 29.5 ps before the late arc
    views: early arcs added to 325 outputs, at most 38.9 ps before the late arc

With the early arcs taken out, the three lane views equal R22's byte for byte,
and the lane's clock windows are unchanged.

.. list-table:: Largest excess of the views over flat timing (ps; negative is pessimistic)
   :header-rows: 1

   * - Level
     - Outputs
     - Hold SS, V1
     - Hold SS, V2
     - Hold FF, V1
     - Hold FF, V2
     - Setup SS, V1 and V2
   * - lane
     - spine
     - 19.3
     - 2.3
     - 11.1
     - 2.0
     - -5.4
   * - lane
     - result
     - 19.4
     - 2.2
     - 11.5
     - 1.7
     - -3.8
   * - lane
     - credit
     - 18.5
     - 2.2
     - 10.8
     - 2.0
     - -4.6
   * - lane
     - scan
     - 21.5
     - 1.9
     - 12.7
     - 1.9
     - -4.2
   * - top
     - ``out_*``
     - 10.5
     - -15.1
     - 6.7
     - -7.0
     - 14.9
   * - top
     - ``in_ready``
     - 13.2
     - -10.1
     - 7.0
     - -5.1
     - 10.5
   * - top
     - ``scan_out`` on gclk
     - 4.8
     - -15.2
     - 2.3
     - -7.2
     - 11.2
   * - top
     - ``scan_out[66]``
     - 4.7
     - -10.0
     - 1.8
     - -4.9
     - 12.7

``make view-outputs`` still fails on V2. The lane's outputs read 1.4 to 2.3 ps
kinder than flat. Flat timing reads a lane output at its driver and the lane
clock at the first cells on its pin's net, which leaves out two short wires
inside the lane, so part of this may come from the measurement (the wire from
``output13852`` to ``spine_out_cmd_valid`` is 0.9 ps at SS). V4 shows the
rest in the paths. The top's view reads setup 10.5 to 14.9 ps kinder than
flat at SS with one arc or two. It is written with ideal clock ports, while
flat timing drives them from the SDC's ``BUFx4`` cell. That cause is likely
but was not checked.

Lane inputs (V3)
----------------

``make lane-inputs`` with V2's lane views, at SS and FF:

.. list-table:: Views less flat, worst hold slack into each lane input group (ps)
   :header-rows: 1

   * - Inputs
     - SS, R22
     - SS, V3
     - FF, R22
     - FF, V3
   * - spine into lanes 1 to 3, from the previous lane
     - 10.8 to 10.9
     - -6.2 to -6.1
     - 5.6 to 5.7
     - -3.4 to -3.3
   * - result into lanes 1 to 3, from the previous lane
     - 15.9 to 16.1
     - -2.6 to -2.5
     - 8.1 to 8.2
     - -1.6 to -1.5
   * - spine into lane 0, from the top
     - -9.2
     - -9.2
     - -5.3
     - -5.3
   * - north, from the top
     - -4.3 to 2.9
     - -4.3 to 2.9
     - -2.3 to 2.5
     - -2.3 to 2.5

The largest excess, 2.9 ps at SS and 2.5 ps at FF on ``u_lane1/scan_in[3]``,
is a path from the top, which the early arcs do not touch. It comes from the
lane's check arcs, and every path from the top reads as in R22. The lane pins' hold uncertainty
was 25 ps, the SDC's 8 ps and the views' largest excess of 16.2 ps (probe
Q12). It is now 13 ps: 8 ps, the excess rounded up to 3 ps, and 2 ps because
the excess moved by 1.3 ps from R21 to R22. The lane-inputs margin follows
at 5 ps, and V3 passes it::

    FF     u_lane1  north        21.9      19.4        2.5
    lane_inputs: PASS

Top on the lane views (V4)
--------------------------

The hand-off timing reports of the top alone, on V2's lane views, give the
same setup as on R22's views (the late arcs are unchanged), and hold on the
lane hops close to flat timing:

.. list-table:: Worst lane-hop slack (ps)
   :header-rows: 1

   * - Check
     - R22's views
     - V2's views (V4)
     - Flat (R22)
   * - setup, SS
     - +38.6
     - +38.6
     - +22.5
   * - hold, SS
     - +33.8
     - +17.5
     - +15.6
   * - hold, FF
     - +19.3
     - +10.6
     - +9.3

The worst lane-hop hold path runs from a lane into the top, where no lane
pin uncertainty applies, and reads 1.9 ps (SS) and 1.3 ps (FF) kinder than
flat, in line with the lane outputs' excess in V2. Flat timing stays the
judge of these paths.

Clock port slew and guards (V5)
-------------------------------

V2 left two excesses. The lanes' earliest outputs read up to 2.3 ps later on
the views than flat (part of it from the short wires that flat timing leaves
out inside the lane), and the top's view read its latest outputs up to
14.9 ps earlier at SS, since the top's views were written with ideal clock
ports while its SDC drives them from a ``BUFx4``. On R22's top that driver
gives the ports a slew of 28.8 ps (``gclk``) and 21.0 ps (``sclk``) at SS,
19.1 and 14.1 ps at TT, and 14.2 and 10.7 ps at FF. The top's views are now
written with the ports driven at 29 and 21, 19 and 14, and 14 and 11 ps,
which took the top's excess at SS to 5.8 ps. At FF the clock cells'
capture-aging derate (1.04) lengthens the tree inside every arc, which a
view, derated as data, cannot follow: 14.3 ps at the top and 5.8 ps at the
lanes.

The views stage now moves the early arcs earlier and the late arcs later by a
guard a corner, each figure rounded up: lanes 3 ps early at every corner and
6 ps late at FF; the top 6 ps late at SS and TT and 15 ps late at FF. The check
now judges the late side at FF too. On R22's databases, with V2's flat
reports, it passes (largest excess over flat, ps):

.. list-table::
   :header-rows: 1

   * - Outputs
     - Hold SS
     - Hold FF
     - Setup SS
     - Setup FF
   * - lanes
     - -0.5
     - -0.8
     - -3.8
     - -0.5
   * - top
     - -4.2
     - -2.4
     - -0.9
     - -1.4

::

    view_outputs: PASS

Not run
-------

These runs did not rebuild the top with the new views and the 13 ps
uncertainty. The release run R24 did, and there ``make flat-timing``,
``make lane-inputs``, ``make view-outputs`` and the top's sign-off all
passed (record of the release run R24). The TT views were written but not
measured, since no check runs at TT.
