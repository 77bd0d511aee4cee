First sign-off run on the routed lane (run SO1)
===============================================

``signoff run signoff/kura_lane.toml --only timing,layout`` ran on the lane of
run R1 (routed, filled, streamed to GDS) with the stage scripts of commit
22de2e9. The function, logic and deck groups were left out: the routed lane
comes from the placement of 22:16, whose netlist is older than the RTL, so
equivalence and the RTL comparison would judge a stale netlist, and DRC and
LVS were left for a run on a current layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - slack
     - fail
     - setup -13.3 ps at SS (``result_in_valid`` to ``u_result.result_out_data[71]``,
       2 of 12,947 endpoints); hold -0.6 ps at SS (one scan path)
   * - clocks
     - fail
     - clock-pin slew 72.1 ps at TT on 7 of 6,317 pins (limit 50 ps);
       skew 73.7 ps, latency 331 ps
   * - electrical
     - fail
     - 97 pins over the 90 ps slew limit at SS (worst 124.8 ps)
   * - routing
     - fail
     - 2 M4 spacing markers at the bank seams (``g_bank[1]`` over ``g_bank[0]``,
       ``g_bank[3]`` over ``g_bank[2]``)
   * - ir
     - pass
     - 0.48% static drop (limit 1.5%)
   * - power
     - pass
     - 26.6 mW on the workload, 0.64 mW leakage
   * - placement, grid, macros, parasitics, corners, sdc, constrained, exceptions
     - pass
     - utilization 60.6%, 314 mm of signal wire

The setup miss is the port path through the result chain's insertion
multiplexer, which the routed wire from the west edge lengthened; the 555 ps
input budget leaves it no room. The fixes for the next pass are a register in
front of the insertion decision or a shorter route from the west pins, an
upsized clock leaf for the seven slow clock pins, a slew repair after
extraction, and a gap between the stacked banks.
