Lane rebuilt from a clean checkout (runs R8 to R10)
===================================================

The lane of record, R3, was built stage by stage with eight threads and the
stage scripts of b529e52 and 07ade67. The runs below rebuild the lane with
``make`` alone in a fresh clone, so that the committed flow, not R3, is what
sign-off judges.

Run R8: the far ends of long branch nets
----------------------------------------

Run R8 (``make signoff-lane`` at 8e0d4d6, four threads) ended its third ECO
round at -2.6 ps of setup with 21 leaf-buffer inputs of the clock tree over
the 90 ps slew limit (92 to 105 ps at SS). The ECO rounds then learned to
upsize the drivers of
clock-buffer inputs over 70 ps (55586dd) and were run again from the same
route: setup +14.4 ps and hold +9.5 ps at sign-off, but SO9 failed:

::

  electrical  slew/func/SS  11 pins over; worst clkbuf_leaf_53_gclk_regs/A 0.09825 ns (at most 0.09)
  clocks      slew/func/TT  63.882 ps (at most 50), u_result.result_out_data[24]$_DFF_P_/CLK; 1 of 6386 pins over

The failing pins sit on two branch nets. ``clknet_3_5_0_gclk_regs`` runs from
its driver at (102.7, 45.1) um to six leaf buffers at x = 127 to 133 um and a
register at (116.4, 29.4) um. With sign-off's SS extraction the driver, by
then a BUFx24, gave 16.5 ps at its output and the far leaf buffer saw 98.3 ps:
the net carries 2.7 kohm of M5 and M6 wire in 42 pieces, up to 474 ohm each,
and 11.4 fF of wire against 10.5 to 14.0 fF of pins. A stronger driver cannot
help a wire-limited slew, and the ECO had reached the top of its ladder. The
tree builder places each level's buffer at the centre of its half of the
tree, so a branch whose loads sit in one corner of that half carries the
whole distance; on R8's placement 13 branch nets reach more than 40 um, the
longest 85.6 um.

Run R9: a wider wire (stopped)
------------------------------

A non-default rule of double width and double spacing on M5 and M6 went on
the 48 branch nets reaching over 25 um (4c381dc). At global route the
estimate rated it worse, skew 75.9 ps against R8's 57.0 ps and the far leaf
buffer's slew 137 ps against 109 ps, with the same layers in the guides.
The detailed router then stalled::

  [INFO DRT-0195] Start 55th stubborn tiles iteration.
  Viol/Layer          M5
  Rect Only           42

The technology's width table allows 0.024 um and then 0.12 um on M5 (0.032
and 0.16 um on M6), so twice the minimum width is no legal width there. The
run was stopped after 66 minutes of detailed routing. A second launch, after
the stage folder that 4c381dc had dropped was restored (30e553e), built the
same tree and was stopped with it.

Run R10T: a buffer at the far end (trial)
-----------------------------------------

Where a branch net reaches more than 40 um, a BUFx16f at the centre of its
loads farther than half the reach now takes them over (fcf5b93). On R8's
placement, with eight threads, through global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - R8
     - R10T
   * - tree, repaired: skew at SS, FF
     - 56.2, 48.4 ps
     - 67.6, 45.4 ps
   * - tree, repaired: slew misses
     - 27
     - 1
   * - global route, repaired: skew at SS, FF
     - 57.0, 50.2 ps
     - 69.8, 48.5 ps
   * - global route, repaired: slew misses
     - 30
     - 3

Twelve nets took a buffer, from 1 of 2 loads to 10 of 10. The latest
registers at SS are those behind ``clknet_3_7_0_gclk_regs_far`` (57.5 um
reach, 6 of 8 loads moved), where the buffer's delay outweighs the wire delay
it saves; the estimated skew rose by 12.8 ps.

Run R10: ``make signoff`` in one go from a clean checkout
---------------------------------------------------------

A fresh clone of fcf5b93, with ``build`` a link to an empty folder, ran
``make signoff`` with eight stage threads: 158 minutes from synthesis of the
lane to the last own check (13:50 to 16:28 wall clock, the lane's sign-off
running beside the top's build). The lane's placement and tree were those of
R10T.

Lane. The detailed route ended with no marker; the first ECO round found no
setup, hold, slew or capacitance miss on the extracted wires, but ran for a
register clock pin over 45 ps and gave each bank clock pin its own buffer,
and its full route then left -31.1 ps of setup at SS and -7.8 ps of hold at
FF; the second round left -0.0 ps and four slew misses, the third none. The
threshold-voltage stage found nothing within 10 ps. Flow extraction at the
end: setup +11.7 ps at SS, hold +6.4 ps at FF. Sign-off SO10 on it:
**SIGNOFF PASS**, 26 checks passed, setup +32.1 ps (SS), hold +9.2 ps (FF),
clock skew 69.9 ps, latency 350.0 ps, clock slew 30.8 ps, IR 0.56%, 26.99 mW,
55,909 cells. The clock-wire share above the leaves on M5-M6 is 90.9%, a
pass (R3: 87.5%).

Top. The top was synthesized on R10's lane views and built to GDS with the
same ``make``: global route -7.6 ps of setup at SS (one credit-return path)
and 10 slew misses; the threshold-voltage stage moved 13 hold buffers on the
input FIFO's port paths from RVT to LVT (-17.4 ps to +10.8 ps at SS). Flow
extraction at the end: hold -2.2 ps at SS and -4.6 ps at FF. Sign-off SO11:
**SIGNOFF FAIL** on two checks besides the open workload goal::

  slack       hold/func/SS  -0.002977 ns (at least 0), out_ready to u_output_buffer.slot_free$_SDFF_PN0_/D; 3 of 12669 endpoints miss, by 0.006488 ns in all
  electrical  slew/func/SS  1 pins over; worst _40118_/B 0.09039 ns (at most 0.09)

Setup +9.9 ps (SS), IR 0.62%, power 157.96 mW, 38,719 cells. The three hold
misses are ``out_ready`` to ``slot_free`` (-3.0 ps), ``u_lane0`` to
``g_credit_return[0].point_stage`` (-2.2 ps) and ``scan_in[62]`` to a fill
credit register (-1.3 ps). The top routes once and takes no full ECO round
(a full route moved its input paths by 136 ps in run R4), so nothing after
the detailed route could add a hold buffer. The route had taken up to 11.5 ps
of the 10 ps hold margin that the global-route stage left.

Own checks in the same ``make signoff``: four-state run, scan shift through
every chain, flow and floorplan checks of both levels, SLVT share and
utilization pass; the lane's clock-layer share passes (90.9%); the top's
fails (77.9% on M6-M7); flat timing fails on hold (-30.6 ps at SS and
-12.2 ps at FF, ``out_ready`` to ``slot_free``, with port budgets counted from
the flat mean arrival); the clock across the hierarchy fails at SS (gclk
skew 117.9 ps against 100 ps: the top's own flops span 396.2 to 498.0 ps and
its SRAMs reach 514.0 ps; 79.3 ps at FF).

Run R10H: a hold ECO on the routed top
--------------------------------------

The top's finishing stage gained a hold ECO (13bc12c): on the
threshold-voltage stage's extraction of the same wires, a slew repair with a
5% margin and hold repair to 8 ps at both corners, legalization of the new
and resized cells alone, and a route of only their nets inside an incremental
global route. On R10's routed top it added or resized 21 cells and routed 42
nets again; the detailed router cleared its 29 markers in four iterations.
The flow's extraction read hold +12.5 ps at SS and +8.0 ps at FF. Sign-off
SO12 passed electrical and the lane hop to ``g_credit_return[0]``, but slack
still failed::

  slack  hold/func/SS  -0.002977 ns (at least 0), out_ready to u_output_buffer.slot_free$_SDFF_PN0_/D; 2 of 12669 endpoints miss, by 0.004307 ns in all

The path had not changed, and the stage had read +8 ps of hold on it. The
top's SDC counts each port budget from the
registers' mean clock arrival, and the stage had read it before the
extracted wires, so its ``out_ready`` budget differed from the one sign-off
builds after reading its parasitics. The stage now reads the SDC again after
the wires (1de4e3c).

Run R10H2: the hold ECO on sign-off's budgets
---------------------------------------------

With the SDC read again after the wires, the stage added or resized 23 cells
(two more than R10H) and routed 46 nets again; the router cleared its 30
markers in four iterations. Sign-off SO13: **SIGNOFF OPEN**, 27 checks passed,
among them slack (setup +9.9 ps at SS, hold +9.1 ps), electrical, DRC, LVS,
IR (0.60% VDD, 0.62% VSS) and clocks (gclk port skew 37.1 ps, sclk 22.4 ps,
clock slew 34.2 ps at TT); only the locked workload goal stays open. Power
157.96 mW, 38,742 cells. So the reading of the cause above holds for this
path: the same repair with the budgets sign-off uses reached it.

The own checks after it: flat timing still fails on port paths into scan
inputs (-6.7 ps at SS, -8.5 ps at FF, with budgets from the flat mean
arrival; register to register, hold +17.5 ps at SS and +9.1 ps at FF), the
clock across the hierarchy still fails at SS (117.9 ps), and the top's
clock-layer share is 77.9%; the rest pass, the lane's clock-layer share
among them (90.9%). Lane clock pins at the top sit within 4.2 ps at SS.

R10H and R10H2 ran only the top's finishing stage and what follows it, in
R10's build folder. The hold ECO changed shared files (``finish.tcl``, the
stage rule) that the lane's finishing stage also depends on, and the lane
does not take the ECO, so the files of the lane's finishing stage and
views and of the top's earlier stages were touched in order to keep them.
