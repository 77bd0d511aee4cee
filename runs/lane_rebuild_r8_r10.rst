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
the 90 ps slew limit. The ECO rounds then learned to upsize the drivers of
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
