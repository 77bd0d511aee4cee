Top grid, clock gates and port skew (runs R6 and R7)
====================================================

Run R5's sign-off (SO3, SO4) left three checks open at the top: ``ir`` at
3.0% against 1.0%, ``clocks`` on two sclk port registers 48.7 ps ahead of
the mean against 45.5 ps, and ``electrical`` on ten slew pins, the worst the
input FIFO's port clock gate at 170 ps. Both runs below start from R5's
placed netlist (the same synthesis on the routed lane's views) with the
top's grid, tree and global-route scripts changed, and run each stage with
four threads through ``make top-final``.

Why the drop reached 3.0%
-------------------------

Sign-off's ``ir/VDD.voltage.csv`` and ``VDD.current.csv`` for SO4 showed the
drop in two parts. Each FIFO register file draws 6.5 mW, about 9 mA
(5.5 mW from its
Liberty view and the 1 mW that the specification adds), and its M4 supply
rails met the top grid at one 0.12 um M5 strap, through two-cut vias, so the
macro node sat 11 mV below the cells beside it. Those cells in turn sat
10 mV (1.4%) low, as did the lanes' centres (1.1%): the M9 pins, the only
feed, stood 21.6 um apart, and M7 10.8 um.

The grid now has M7 at 5.4 um, M8 and M9 at 10.8 um, and a grid over each
SRAM with M5 straps of 0.216 um every 1.08 um, tied to the M4 rails and to the
M6 straps. M7 carried 2.9% of the top's signal wire at R5's global route and
M8 and M9 none, so the extra straps cost routing little.

Run R6
------

Run R6 (the scripts of 0b6e84e before its last changes) built the new grid,
a BUFx16f beside each clock gate whose registers centre more than 40 um away,
put in before the tree but not fixed in place, the sclk port-register delay
step and the slew repair after hold at global route. Its first launch, with
the buffers put in after the tree, found no far gate and then stopped at the
end of the tree stage on a command that OpenROAD lacks (``all_fanout``); the
port registers are now found by walking the netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, SS
     - Worst hold
     - Slew misses
   * - tree, repaired
     - -60.4 ps (``out_ready`` to the output data registers)
     - -2.5 ps at FF
     - 18
   * - global route, repaired (no overflow)
     - -0.2 ps
     - +6.2 ps at FF
     - 16
   * - final (0 detailed-route markers)
     - -14.4 ps (``in_data`` to the input registers)
     - -5.9 ps at SS
     - not reported

The slew misses at global route were the four buffered gates' outputs, 175
to 201 ps: each gate had been fixed only where the buffer went in, and the
legalizer then moved the input FIFO's gate 53 um from its buffer in the
crowded west cap (``u_port_gate.u_icg`` from (26.9, 70.5) to (11.1, 123.7)
um), so the ICGx1 drove that wire instead. The sclk tree's target rose by
85 ps with that gate's late branch.

A partial sign-off of R6 (``--only ir,drc,clocks,electrical,slack,routing,
grid``, ``build/signoff/r6_probe``) read:

- ``ir``: 0.56% on VDD and 0.64% on VSS (``Percentage drop`` in
  ``ir/VDD.log`` and ``VSS.log``), against 3.0% and 2.96% in SO4; the
  pending row then failed as empty.
- ``drc``: passed (3 of 3 items), so the new straps and their vias meet the
  deck.
- ``clocks``: passed, the sclk port skew among them; that pending row failed
  as empty too.
- ``electrical``: 17 pins over at SS, the worst the port gate's buffer input
  at 199.5 ps.
- ``slack``: setup -23.3 ps at SS on ``in_data[126]``, hold -5.9 ps at SS on
  ``u_lane0/credit_point``.

Run R7
------

Run R7 (0b6e84e) fixes each far gate in place before the tree, legalizes its
new buffer beside it (1.2 to 1.4 um away), and fixes both. It also aims the
lane trunk's lead 26 ps short of the lane's reported insertion delay (see the
physical design notes, Clock trees): R5 had left the lanes' registers 33.8 ps
ahead of the top's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, SS
     - Worst hold
     - Slew misses
   * - tree, repaired
     - 0.0 ps (met)
     - -9.8 ps at FF
     - 6
   * - global route, repaired (no overflow)
     - +9.3 ps
     - +10.0 ps at FF
     - 6 (the lane trunk's estimate, 97 to 102 ps)
   * - final (0 detailed-route markers, 40 min for all stages)
     - +0.2 ps
     - -1.1 ps at SS, +2.5 ps at FF
     - not reported

The tree stage printed the sclk port registers at 391.7 to 413.7 ps against
a mean of 402.8 ps, so the delay step added no buffer. The lane pins stood at
163.9 to 165.8 ps, with a lead of 321.8 ps against the aimed 331.7 ps.

A whole sign-off of R7 (``build/signoff/r7_top``) was stopped during
``drc`` and ``mutants``, once the rest had reported: ``ir``, ``clocks`` and
``electrical`` passed (19 of 19 items), and ``slack`` failed setup at SS by
4.4 ps on three input paths (``in_data[98]`` to ``port_data[98]``, 11.1 ps
in all), each with six hold buffers, where the flow's own extraction had read
+0.2 ps. Hold passed at every corner.

The hierarchy checks on R7 (``make hier-clock``, ``make flat-timing``,
``make slvt-share utilization-check``) passed: gclk skew across the hierarchy
82.7 ps at SS (top registers 415.4 to 484.8 ps, lanes 415.5 to 480.2 ps;
117.3 ps in R5) and 66.8 ps at FF, insertion 498.1 ps; flat setup +0.2 ps and
hold +11.9 ps at SS, hold +4.4 ps at FF (R5 missed it by 7.9 ps at
``scan_out[66]``); lane clock pins within 2.8 ps; SLVT 11.9% of cells.

Run R7 with the threshold-voltage ECO
-------------------------------------

The new stage ``5_6_vt`` (37edbb7) ran on R7's route with a setup margin of
10 ps and a hold margin of 5 ps. It swapped four hold buffers on the input
paths from RVT to LVT (``hold19306``, ``hold24003``, ``hold19451``,
``hold19415``), and ``make top-final`` then filled and streamed the top
again. The flow's extraction read +11.3 ps of setup at SS and hold as
before (-1.1 ps at SS, +2.5 ps at FF, on paths that sign-off passes).

Its sign-off (``build/signoff/r7vt_top``) passed ``slack`` (36 of 36 items),
``electrical``, ``clocks``, ``ir`` and ``mutants``, and failed ``routing``
(15,335 minimum-area markers on M2, and corner-spacing markers on M2 to M7)
and ``lvs`` (five M2 shapes of the database missing from the GDS). The stage
had saved its database after extracting the wires, which drops the
router's patches. From 13c114c the stage writes only the list of swaps, and
the finishing stage applies it to the routed database; the second finish
found the same four swaps.

Sign-off of R7 with its swaps (SO8)
-----------------------------------

``signoff run signoff/kura_tes.toml -j 8 --record`` on R7V2
(``build/signoff/kura_tes``, 22 minutes) ended **SIGNOFF OPEN**: 28 checks
passed and only ``goals`` stands open, on its pending row (the locked
workload bound of 8.2 cycles a point is the figure for two multiply-add
units; the lane has one and the bench measures 11.42). Its figures are in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SO3 (run R5)
     - SO8 (run R7V2)
   * - worst setup slack (SS, func)
     - +24.5 ps
     - +6.7 ps
   * - worst hold slack (FF)
     - +6.4 ps
     - +4.4 ps
   * - static drop, VDD / VSS
     - 3.01% / 2.96%
     - 0.56% / 0.63%
   * - sclk port skew at SS (limit 45.5 ps)
     - 48.7 ps
     - 27.1 ps
   * - gclk port skew at SS (limit 55.6 ps)
     - 43.5 ps
     - 33.7 ps
   * - slew pins over 90 ps
     - 10 at SS, 2 at TT
     - 0 (worst 88.9 ps, a hold buffer)
   * - power on the workload
     - 157.8 mW
     - 157.8 mW
   * - DRC (258 rules), LVS, routing markers
     - clean
     - clean

The project's own checks, ``make -k own-checks`` on R3 and R7V2, passed
``flat_timing`` (SS setup +11.3 ps, hold +11.9 ps; FF hold +4.4 ps at the
header queue's SRAM; lane clock pins within 3.3 ps), ``hier_clock`` (gclk
skew 82.7 ps at SS and 66.8 ps at FF, insertion 498.1 ps; sclk 43.6 ps),
``scan_sim`` (14 lane chains, 67 top chains), ``slvt_share`` (9.7% and 11.9%
of cells), ``utilization_check``, the flow and floorplan checks and the
four-state run. ``clock_layers`` failed at both levels: 87.5% of the lane's
clock wire above the leaves on M5-M6 and 81.8% of the top's on M6-M7, against
90% (83.7% at the top in R5; R7's gate buffers and the lane trunk put 9.9%
on M5).
