Placement of the lane's multiply-add unit in R24 (runs B14 to B16)
===================================================================

In the lane picture of release run R24 (``kura_lane_route.png`` as release 1.1 committed it) the cells of
``g_fma[0]`` stand in two groups, at the south-west and south-east corners,
with the four banks between them. Runs B14 to B16 measured on R24's final
lane database what each group holds, which nets join them, and what the
crossing costs in setup slack at SS and in power. They read R24's database,
SPEF and sign-off activity in place and changed nothing in the flow.

R24's lane has one multiply-add unit. It is built with ``NUM_FMA = 1``
(``tes_pkg`` at b2267dd, chosen in runs S1 and P1 to P3), its final netlist
names no ``g_fma[1]`` instance, and the picture's legend lists
``g_fma[0]`` alone. There is no second unit to place.

How the cells were found (B14)
------------------------------

Synthesis flattens the lane, so only the unit's 359 registers keep a
``g_fma[0]`` name. The picture gives every other cell the unit that is most
common among its neighbours on nets of up to 16 pins, spreading outwards from
the named registers. B14 labelled the cells of R24's ``6_final.def`` in the
same way and found 4,092 cells for ``g_fma[0]``. Each of them then took the
register group of its neighbours by the same rule, which gives the groups in
the tables below (for example ``u_adder.sum_2`` for the adder's second
stage). The groups of unnamed cells are therefore estimates.

The banks sit at x = 40.3 to 57.0 um and 78.6 to 95.3 um, in two rows from
y = 1.1 um to 89.4 um, so no cell row passes south of them. The cells were
sorted into four regions by the bank columns:

.. list-table:: Cells of ``g_fma[0]`` by region (B14)
   :header-rows: 1

   * - Region
     - Cells
     - Registers
     - Area (um2)
     - Box (um)
     - Contents
   * - south-west, west of banks 0 and 1
     - 2,065
     - 186
     - 250.7
     - x 3.1 to 38.0, y 1.2 to 33.3
     - the adder, all four stages (1,969 cells, 180 registers); 5 product
       registers and 90 cells of the addend select
   * - south-east, east of banks 2 and 3
     - 1,729
     - 122
     - 230.7
     - x 97.6 to 134.5, y 1.2 to 33.6
     - the multiplier's carry-save stage 1 (1,452 cells, 88 registers), the
       mantissa registers of its stage 2 (213 cells, 25 registers) and 9
       product registers
   * - channel between the bank columns
     - 280
     - 60
     - 42.2
     - x 59.3 to 76.3, y 1.2 to 68.2 (most below y = 20)
     - the multiplier's exponent and flag registers of stages 1 and 2 (34
       registers), its rounding with 18 product registers, and 8 registers
       of the term delays
   * - north-west, near the result unit
     - 18
     - 4
     - 2.6
     - x 20.4 to 30.2, y 58.5 to 82.2
     - 4 registers of ``last_delay``, the unit's output valid

.. list-table:: Adder stages in the south-west region (B14)
   :header-rows: 1

   * - Stage
     - Cells
     - Registers
     - Area (um2)
   * - 1, align (``addend_1``, ``exponent_1``, ``large_mantissa_1`` and flags)
     - 1,020
     - 65
     - 117.9
   * - 2, add (``sum_2`` and flags)
     - 399
     - 41
     - 50.7
   * - 3, normalize (``kept_3`` and flags)
     - 304
     - 42
     - 41.1
   * - 4, round (``sum``)
     - 246
     - 32
     - 30.6

Outside the south-west region there is no adder register and one cell
labelled with an adder group, in the channel. The accumulation loop's four
stages therefore sit together, and the split runs between the multiplier and
the adder.

Nets between the regions (B14)
------------------------------

B14 followed every output of a ``g_fma[0]`` logic cell through buffers and
inverters to the next logic cell of the unit, and kept the connections that
end in another region. Routed lengths come from the final DEF.

::

    fma_cross: 223 connections between regions
    fma_cross: design worst setup slack 34.80 ps

.. list-table:: Connections between regions, R24's final lane (B14, B15)
   :header-rows: 1

   * - From, to
     - Loads
     - Nets
     - Routed (um)
     - Longest (um)
     - Worst setup at SS (ps)
     - Switching (uW)
   * - channel, south-west
     - 141
     - 67
     - 1,055.1
     - 66.5
     - +122.2
     - 25.2
   * - south-east, south-west
     - 41
     - 44
     - 999.2
     - 107.2
     - +88.8
     - 22.3
   * - south-east, channel
     - 22
     - 32
     - 687.5
     - 83.0
     - +88.7
     - 11.8
   * - channel, south-east
     - 18
     - 3
     - 88.7
     - 63.4
     - +88.7
     - 0.0
   * - channel, north-west
     - 1
     - 2
     - 68.9
     - 68.9
     - +632.0
     - 0.1
   * - all, each net once
     - 223
     - 145
     - 2,816.4
     - 107.2
     - +88.7
     - 57.6

The 223 loads hang on 51 driver pins. A few nets serve more than one pair of
regions, so the rows add up to more than the last one. Of the 2,816 um,
1,190 um run on M6 and 976 um on M2. The longest connection runs from
``u_multiplier.product[3]`` in the south-east to the addend select in the
south-west through two repeaters.

The signals follow from the worst setup path through each of the 223 loads:

.. list-table:: Register groups at the ends of the crossing paths (B14)
   :header-rows: 1

   * - From
     - To
     - Loads
   * - ``u_multiplier.product``
     - ``u_adder.addend_1`` (through the addend select)
     - 116
   * - ``u_multiplier.guard_2`` (stage 2), through the rounding
     - ``u_multiplier.product`` on the other side
     - 36
   * - ``add_delay``
     - ``u_adder.addend_1``
     - 29
   * - ``u_multiplier.product``
     - ``u_adder.nan_1``
     - 24
   * - ``u_multiplier.product``, ``shifted_2``, ``save_sum_1`` and others
     - adder stage 1 and multiplier stages 2 and 3
     - 18

The crossing carries the product into the adder's first stage, the valid
delay that selects it, and the multiplier's rounding into the product
registers that sit on the far side. No net of the accumulation loop crosses.

Timing at SS (B14, B16)
-----------------------

Setup was timed at SS on R24's final database and SPEF with the lane's SDC
and the SS derates, one corner in the session. The lane's worst setup slack
is +34.8 ps, from ``result_in_valid`` into ``u_result.result_out_data[105]``,
as in sign-off SO41.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Paths
     - Worst slack
     - Run
   * - the lane
     - +34.8
     - B14
   * - through a crossing, ``guard_2`` into ``product[20]``
     - +88.7
     - B14
   * - product into the adder, ``product[27]`` into ``addend_1[1]``
     - +114.8
     - B16
   * - accumulation loop, ``sum[27]`` into ``addend_1[1]``
     - +127.4
     - B16
   * - into the adder's stages 2, 3 and 4
     - +162.9, +215.1, +147.6
     - B16

The worst crossing path keeps 53.9 ps more than the lane's worst. On the
longest crossing the two repeaters take 94.6 ps, and the path still ends at
+259.6 ps, because the adder's stage 1 is clocked 88.6 ps earlier than the
product register (B16)::

    410.6  410.6   clock network delay (propagated)
     70.4  481.0 ^ g_fma[0].u_fma.u_multiplier.product[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     36.9  517.9 ^ place11500/Y (BUFx3_ASAP7_75t_L)
     57.7  575.6 ^ place11499/Y (BUFx5_ASAP7_75t_L)
            259.6   slack (MET)

Power (B15)
-----------

B15 ran ``report_power`` on R24's final lane database and ``6_final.spef``
with the typical libraries, sign-off's SRAM power views and the activity that
sign-off SO41 annotated from the testbench's sustained workload, and took
``sta::instance_power`` for the driver of each of the 145 crossing nets. Its
per-instance figures equal those of SO41's own power table for all 145
drivers. Its total of 20.97 mW is within 0.02 mW of SO41's 26.99 mW less
the 1.5 mW a bank that the specification assumes for the SRAMs, which
sign-off adds::

    Total                1.7148e-02 3.1869e-03 6.3791e-04 2.0973e-02 100.0%

The crossing nets switch 57.6 uW, 1.8% of the lane's 3.20 mW of switching
power and 0.2% of its 26.99 mW in SO41. The drivers' internal power was not
counted.

Why the unit is split
---------------------

The unit is placed along its data flow. The multiplier's operands come from
the gather unit's term registers (``u_gather.term_weight`` near x = 107 um,
y = 24 um, and ``u_gather.term_operand`` near x = 74 um, y = 15 um), and the
sum goes to ``u_result.sum_held`` near x = 24 um, y = 17 um. The south-east
cells share 394 nets with cells of the gather unit and 32 with the weight
unit, and the south-west cells share 105 with the result unit. The placer put
each half next to the cells it talks to, and the banks, which reach the
south edge of the core, stand between the two halves. The nets that cross
are the 32-bit product and a few controls. A unit placed in one piece would
move the long wires to its two 32-bit operands or to its 32-bit sum instead.

Conclusion
----------

The split costs no timing that matters and almost no power. The crossing
paths keep at least +88.7 ps of setup slack at SS against the lane's +34.8 ps,
the accumulation loop lies wholly in the south-west and keeps +127.4 ps, and
the crossing nets switch 57.6 uW. The placement can stay.

If the loop's margin shrinks, or a second unit comes back, a placement region
for the unit south-west of the banks would pull the multiplier next to the
adder. The unit's logic cells have no hierarchical names, so such a region
has to be filled from the registers' fan-in cones, as the picture labels
them. The cost would move to the operand wires from the gather unit, which
these runs did not estimate.

Not measured
------------

- Hold on the crossing paths was not timed apart. Hold of the whole lane is
  covered by the record of the hold buffers of R24.
- No trial placement with a region was run, so the operand wires' cost
  under a region is not known.
- Setup was timed at SS only. Power was taken at the typical corner of the
  sign-off power session, and only for switching.
- The unit's unnamed cells were assigned by the picture's rule, so the
  region counts of cells, areas and groups are estimates. The register counts
  are exact.
