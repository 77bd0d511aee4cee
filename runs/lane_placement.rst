Lane placement (runs P1 to P3)
==============================

Each run took the lane from synthesis through the floorplan (scan flop swap,
outline at 54%, banks, pins, taps), the power grid and timing-driven placement
with repair, and reported setup at SS with every derate (1.1235 late on cells,
1.236 on the SRAMs) and 33 ps of uncertainty, with ideal clocks and placement
parasitics. The target before routing is a worst slack no worse than -56 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - NUM_FMA
     - Outline (um)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - P1
     - 2
     - 145.584 x 131.760
     - -69.1
     - -1,168.0
     - 40
   * - P2
     - 1
     - 135.216 x 125.280
     - -44.9
     - -788.9
     - 51
   * - P3
     - 1
     - 135.648 x 125.280
     - +65.3
     - 0
     - 0

P1 and P2 failed inside the arithmetic: the FP32 multiplier (``save_sum_1`` to
``kept_2``) and the weight unit (``select_y`` through ``pair_product`` to
``exact_value``, and ``issue_b`` into the multipliers' first stage). The
weight unit was reworked into a three-stage exact-product engine with a
radix-4 Booth 17 x 17 multiply, and the multiplier's first stage was
rebalanced. P3 meets the target with margin. Its worst paths are the result
chain's insertion multiplexer, from the ``result_in_valid`` port into the
chain register, which the 555 ps input budget leaves at +65.3 ps::

    Startpoint: result_in_valid (input port clocked by gclk)
    Endpoint: u_result.result_out_data[123]$_DFF_P_
    65.3   slack (MET)

Register-to-register paths have +94.5 ps. P3 has 45,516 cells, 57.0%
utilization after placement and 11.2% SLVT cells. The early sign-off run on
its database (``signoff run signoff/kura_lane.toml --early``) passed lock,
placement (taps), sdc, constrained and exceptions.

Not checked before routing: hold (no clock tree yet), routing congestion and
the SRAM timing beyond the typical-only views, which are estimates.

.. image:: kura_lane_place.png

The picture shows the banks in dark grey, and cells of the fill unit (blue),
gather (orange), weights (green), multiply-add unit (red) and result unit
(cyan); unnamed logic is light grey.
