Lane to GDS with ECO rounds (run R3)
====================================

Run R3 took the lane from the placement of commit b529e52 (the banks now two
halos apart) through the clock tree, global and detailed routing, three ECO
rounds, fill and GDS, with the stage scripts of commits b529e52 and 07ade67.
Each stage ran with eight threads (six for the last ECO round) in
``build/route/kura_lane``. The second and third rounds were started by hand
from the round before, as ``make lane-eco`` chains them.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - gclk at SS (min, max, mean, skew)
     - Worst setup, SS
     - Worst hold, FF
     - Slew misses
   * - tree, before repair
     - 322.7, 390.1, 351.1, 67.5 ps
     - -75.7 ps
     - -77.7 ps
     - 186
   * - tree, repaired (``4_cts``)
     - 318.6, 388.8, 349.5, 70.2 ps
     - +21.9 ps
     - +3.0 ps
     - 3
   * - global route, repaired (``5_1_grt``)
     - 327.2, 390.3, 357.7, 63.1 ps
     - +19.7 ps
     - +9.9 ps
     - 3

Global routing had no overflow (M2 at 43.8%, M3 at 39.4%). The detailed route
ended with no marker after 13 min 58 s; the two M4 markers of run R1 at the
bank seams are gone with the gap.

The first global route stopped on ``EST-0104`` (inconsistent parasitics
state): clock drivers had been resized after the global route's parasitics
were estimated. Upsizing now happens in the tree stage and the ECO only.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Before: setup SS, hold FF, slew misses
     - What it did
     - After: setup SS, hold FF, slew misses
   * - 1 (``5_3_eco``)
     - +21.6 ps, -0.5 ps, 0
     - 4 clock drivers upsized, 8 slew buffers, 9 hold buffers, every wire
       routed again
     - +13.7 ps, +4.2 ps, 9
   * - 2 (``5_4_eco``)
     - +13.7 ps, +4.2 ps, 9
     - bank clock pins given their own buffers, one buffer halfway to the
       gclk pin's far load, 95 slew buffers, 200 hold buffers
     - -3.9 ps, -3.3 ps, 3
   * - 3 (``5_5_eco``)
     - +40.8 ps, -3.3 ps, 3 (result hop split 455/655 ps)
     - one clock driver upsized, 251 slew buffers, 469 hold buffers, margins
       of 25% slew, 10 ps setup and 10 ps hold
     - +37.4 ps, +12.4 ps (SS) and +4.5 ps (FF), 0

Each round ends with no detailed-route marker. The final database
(``6_final``) times at +37.4 ps setup and +12.4 ps hold at SS, +263.8 ps setup
and +4.5 ps hold at FF, on the flow's own extraction.

What sign-off read between rounds
---------------------------------

``signoff run`` on the lane after round 1 (``build/signoff/r3_lane``, a copy of
that GDS and database) failed ``electrical`` on the same 9 slew pins (worst
94.5 ps against 90) and ``clocks`` on 2 register clock pins at 64.9 ps at TT,
both on the leaf that also carried bank 2's clock pin. With its own
extraction at SS that leaf read 70 ps even behind a BUFx24, so upsizing could
not mend it; round 2 gave each bank clock pin a buffer of its own. The tree
builder had also hung one root buffer 90 um from the lane's ``gclk`` pin,
whose net read 91 ps of slew in round 1; round 2 put a strong buffer halfway
along that wire. After
round 2, ``signoff --only timing`` failed ``slack`` at -13.5 ps on
``result_in_valid`` to ``u_result.result_out_data[118]`` (9 endpoints), where
the flow read +13.7 ps, and on hold at FF by 1.1 ps into a bank's address pin.
The result hop was split 455 ps to 655 ps for round 3
(Kura-TES physical design, "Port budgets").

Clock wire by layer
-------------------

``make lane-clock-layers`` on the final database: 87.5% of 5,198.5 um of
clock wire above the leaf buffers on M5 and M6 (M5 50.5%, M6 37.0%, M4 9.8%),
against the target of 90%; run R1 had 90.6% before the ECO rounds routed the
lane again. The check fails, and the miss stays open.
