Closure on the RTL-freeze limits, probes Q11 to Q13 and run R21
================================================================

The limits locked at RTL freeze bound the top's workload at 16.4 cycles a
point (one multiply-add unit a lane) and add a die-area goal at each level's
frozen outline. This record covers the sign-off of R20's databases under
those limits and three changes to the flow made at the same time, each
tried on R20's databases first.

Sign-off of R20 under the new limits
------------------------------------

SO30 (lane) and SO31 (top) judged R20's databases, unchanged, after the
lock was copied in (d327d06) and the workload's pending row was dropped.

::

    SIGNOFF PASS kura_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kura_tes: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals SO28's and SO29's: the bench's 11.42 cycles a point now
meets 16.4, and the die areas are 16,994 um2 and 98,561 um2.

Derates in the lane views (probe Q12)
-------------------------------------

Cause. The top's sign-off times each lane by its Liberty views. The views
were written without derates, and a derate at the top reaches only a view's
delay arcs, so the lane's own derates were missing from the views' setup and
hold arcs. Writing the views with the derates loaded does not help:
``write_timing_model`` ignores ``set_timing_derate``. The SS and FF views of
R20's lane written with ``derate.tcl`` sourced before ``write_timing_model``
were byte-identical to R20's (``cmp`` found no difference).

The check arcs are also scalars, with no index on the clock pin's slew. The
views were written with the clock port ideal, where the top's tree gives the
lane pins 19 ps at SS and 12 ps at FF (R18: about 60 ps). Timed alone at SS,
R20's lane puts its sinks 286.2 to 355.6 ps after the clock port at 0 ps of
slew and 292.2 to 361.7 ps at 20 ps.

Fix (f150e60). The views stage drives the clock port at the top's pin slew
(19 ps at SS, 14 ps at TT, 12 ps at FF). After writing the view it times
every data input with and without the lane's derates and adds the change in
its setup or hold requirement to the view's check arcs, rising and falling
data apart. The requirement is the port's arrival less its slack, since the
input delay refers to a register's clock, which the derates move. It added
up to 64.9 ps at SS and 26.5 ps at FF to R20's lane (2,120 check values a
corner). The top's derates stay on the views' delay arcs, which carry none of
the lane's own, so no derate counts twice.

``make lane-inputs`` (new) gives the worst hold slack into each lane's spine,
result and north inputs on the views and flat, and fails if the views exceed
flat by more than the margin that the top's hold ECO adds at the lane pins.
On R20's top, with R20's views and with the new views of R20's lane:

.. list-table:: Views less flat, hold slack at the lanes' inputs (ps)
   :header-rows: 1

   * - Inputs
     - SS, R20 views
     - SS, new views
     - FF, R20 views
     - FF, new views
   * - from the top: lane 0 spine, north inputs of every lane
     - 44.2 to 53.1
     - -10.5 to 1.4
     - 4.6 to 19.8
     - -18.3 to -5.8
   * - from the lane before: spine and result of lanes 1 to 3
     - 53.0 to 57.1
     - 10.7 to 16.2
     - 25.3 to 27.4
     - 5.6 to 8.4

The residual. It sits on the hops from lane to lane, on the launching side.
A view's clock-to-output arc holds one delay, that of the latest path to the
output, so a hold check downstream sees the lane launch later than its
earliest path. Into ``u_lane1/result_in_data[0]`` at SS, the view gives
406.6 ps from lane 0's clock pin, with the top's early derate, where flat
timing reaches lane 1's input 386.4 ps after that pin. The capture side is
5 ps stricter on the view (372.3 ps required at the pin against 367.3 ps
flat). This is the part of R18's 45 ps gap that was not traced before: about
30 ps was the missing derates, and the rest the views' single delay and the
clock pin's slew.

The hold ECO now repairs the lanes' inputs against 25 ps of hold uncertainty
on the lane clock pins: the SDC's 8 ps and the 16.2 ps residual, rounded up.
It was 60 ps. On R20's routed top (probe Q13) the finishing stage's hold ECO
added or resized 75 cells at 25 ps, where R20's took 91 at 60 ps, and
``make lane-inputs`` passed. The check fails on a tighter margin:

::

    lane_inputs: failed: SS u_lane3 result: views overstate hold by 16.2 ps, over the 10 ps margin
    lane_inputs: FAIL

Lane clock window from the views (probe Q13)
--------------------------------------------

Cause. The top's finishing stage placed the lanes' sinks by the window that
the lane's finishing stage reported, taken 25 ps earlier (``LANE_CLOCK_EARLY``).
That report timed the lane behind the BUFx4 that the lane's SDC drives the
clock port with: on R20's lane the first clock buffer's input then sees
52.2 ps of slew and arrives 22.1 ps after the port, and the window read
319.2 to 388.7 ps from the port at SS. Flat timing puts the lanes' sinks
291.0 to 360.5 ps after that buffer's input.

Fix (f150e60). The views session, which drives the clock port at the top's
slew and has the derates, writes the window at each corner beside the views
(``kura_lane_SS_clock.txt``: 295.6 to 365.0 ps at SS, 180.4 to 230.0 ps at
FF). The finishing stage adds it to each lane pin's arrival, and the
constant is gone. Rerun on R20's routed top:

.. list-table:: The lanes' sinks, finishing stage against flat timing (ps)
   :header-rows: 1

   * - Corner
     - Estimate, Q13
     - Flat, R20
   * - SS
     - 449.6 to 526.5
     - 450.2 to 527.1
   * - FF
     - 274.3 to 328.6
     - 273.4 to 327.7

Both ends agree within 1 ps. The stage put in one lane delay buffer, as R20's
did, and flat timing gave the same slacks as R20 (setup +11.9 ps and hold
+23.0 ps at SS, hold +8.8 ps at FF).

Input stream hold buffers (probe Q11)
-------------------------------------

Cause. SO29's worst setup path is ``in_data[99]`` into the input FIFO's port
register at +6.8 ps, behind six hold buffers. Its hold need is not at SS,
where it has +177.8 ps. Both the reference register of the input delay and
the capture register hang on the same sclk tree, and the derates open about
80 ps between their early and late arrivals at SS and 42 ps at FF. Without
its hold buffers the path needs three at FF and two at SS. All six were put
in by the tree stage, whose session reads the slow corner's derates at both
corners on placement wires: there sclk's mean read 269 ps at FF against
233 ps routed.

Fix. The tree stage's hold repair leaves the nets of ``in_valid``,
``in_data`` and their input buffers alone (``set_dont_touch`` around the
repair), so that the global-route stage and the routed hold ECO pad them.
On R20's placement with the new views:

.. list-table:: Tree stage and global route, R20 against Q11
   :header-rows: 1

   * - Figure
     - R20
     - Q11
   * - hold buffers, tree stage
     - 7,134
     - 5,491
   * - hold buffers, global route
     - 81
     - 1,538
   * - worst setup on the input stream at global route (placement parasitics)
     - +92.7 ps
     - +122.6 ps

The global-route stage still reads the paths late at FF, so most of the
buffers come back there. The input paths gained 30 ps at global route, and
the change was kept.

The placement picture also showed the west cap fuller than the east cap. On
R20, the west cap is at 45.0% of its area after routing and the east cap at
23.2%. The front end's cells over lane 0 are mostly the distributor's (2,777
cells) and the parser's (865). The band within 16 um of the west edge is at
45.5%, and 3,574 of its cells are hold buffers on the input paths. The input
paths' length traces to that padding, not to the caps' sizes, so the caps
were not resized.

Run R21
-------

R21 built both levels with ``make signoff`` in a fresh clone beside the
project's folder, ``build`` a link to an empty folder, at eight stage
threads.

- 03:24: clone of 29d92f7, ``make signoff`` started.
- 04:37: lane GDS. 04:51: the lane's sign-off (SO32) failed routing, LVS and
  DRC: 13,353 minimum-area faults on M2, thousands of corner-spacing faults on
  M2 to M5, and four M2 shapes of the database missing from the GDS.
- Cause: the lane's second ECO round cleared every limit, so the third found
  nothing to repair and wrote its database after its extraction, which drops
  the router's patches (the trap of run R7). R20's third round had repaired
  and routed again, so it never took that path.
- 04:53: the run was stopped, and the clone fast-forwarded to 65c53d0, whose
  ``eco.tcl`` passes the routed database on as a copy. The commits between
  29d92f7 and 65c53d0 change comments, records and that branch only. Every
  built file was kept but the lane's third round and all after it (the lane's
  threshold-voltage list, final database, GDS and views, and the whole top);
  the kept files were touched so that make would take them as current, and
  ``make signoff`` was started again.
- 04:55: Tcl's ``file copy`` had given the copy its input's time, truncated
  to the second, so make took the copy for older than its input. Its time was
  set one second later by hand, so that the own checks' make runs would not
  rebuild the lane (d940f48 now sets it in the script).
- 05:13: lane sign-off SO33. 05:53: top GDS. 06:33: top sign-off SO35. The
  own checks then ran, all passing, and ``make handoff`` wrote every
  hand-off item (its SDC read-back in a second make, which d940f48 now does
  itself). ``signoff run --release`` passed at both levels (SO34, SO36).

R21 is thus the flow of 65c53d0 at both levels, but it is not one
uninterrupted run from a clean checkout, so it cannot serve as the release
run. Its lane's files up to the second ECO round come from 29d92f7, whose
flow scripts differ from 65c53d0's in comments only.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (SO28, SO29, own checks)
     - R21 (SO33, SO35, own checks)
   * - lane sign-off
     - PASS; setup +38.1 ps, hold +7.4 ps
     - PASS (28 checks); setup +34.8 ps, hold +8.9 ps
   * - lane clock skew, latency, slew
     - 64.8 ps, 355.0 ps, 30.0 ps
     - 61.0 ps, 352.9 ps, 30.5 ps
   * - top sign-off
     - OPEN on the old workload bound; setup +6.8 ps, hold +8.8 ps
     - PASS (29 checks); setup +11.7 ps, hold +9.2 ps
   * - top's worst setup path
     - ``in_data[99]`` into the input FIFO
     - ``out_ready`` into the output buffer; input stream +39.1 ps in
       the hand-off timing report of the top
   * - top clock skew, latency, slew at TT
     - 83.5 ps, 475.3 ps, 35.2 ps
     - 80.0 ps, 464.4 ps, 25.2 ps
   * - top IR drop, power
     - 0.62%, 158.04 mW
     - 0.69%, 157.98 mW
   * - hold buffers in the top's tree and global-route stages
     - 7,134 and 81
     - 5,838 and 1,580
   * - lane delay buffers, hold ECO cells (finishing stage)
     - one, 91 cells at 60 ps
     - none, 35 cells at 25 ps
   * - flat timing
     - setup +11.9 ps, hold +23.0 ps at SS, hold +8.8 ps at FF
     - setup +21.3 ps, hold +17.7 ps at SS, hold +9.2 ps at FF
   * - gclk across the hierarchy at SS
     - 436.8 to 527.1 ps, skew 90.3 ps
     - 429.4 to 509.5 ps, skew 80.0 ps
   * - lanes' sinks: finishing stage against flat, SS
     - 448.2 to 525.2 against 450.2 to 527.1 ps (with the 25 ps constant)
     - 435.3 to 505.0 against 433.5 to 503.4 ps
   * - the same at FF
     - not estimated
     - 266.7 to 314.8 against 264.3 to 312.5 ps
   * - views less flat at the lanes' inputs
     - up to 57.1 ps at SS (R20's views)
     - up to 14.9 ps at SS and 6.9 ps at FF
   * - clock layers (lane, top)
     - 94.2%, 93.3%
     - 94.1%, 93.8%
   * - SLVT share (lane, top)
     - 9.7%, 12.2%
     - 9.7%, 11.9%

The finishing stage's estimate of the lanes' window lies within 1.8 ps of
flat timing at SS and 2.4 ps at FF, inside the 5 ps asked of it. The
top's tree stage still took more hold buffers than in Q11, since the lanes'
views now ask more hold of the lanes' inputs; the global-route stage then
added 1,580, mostly on the input stream.

Not done: a ``make signoff`` of the closing commit from a clean checkout in
one uninterrupted run. The release run waits for it.
