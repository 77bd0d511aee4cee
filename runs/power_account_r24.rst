Power account of release 1.1, run R24
=====================================

Release 1.1 (commit b2267dd, release run R24) signed off at 26.99 mW for one
lane (SO41) and 158.00 mW for the top with its four lanes (SO43), at TT on
the sustained workload. This record splits those figures by kind, group and
instance, measures how often each SRAM is accessed and how much of each unit
sits behind a clock gate, and estimates what gating the SRAM clocks would
save. Nothing was rebuilt. The power figures are R24's as the sign-off wrote
them. The access counts and gate shares come from run A1, an RTL simulation
of b2267dd on the same workload. No separate power session (A2) was run.

How the sign-off measured power
-------------------------------

The power check of SO41 and SO43 runs the top's testbench on the final
netlist with ``+test=workload +seed=9 +period_ns=1.111`` and counts the
transitions of every net over the whole run, 0 to 41,613.963 ns (no window
is set). An OpenROAD session then reads the kit's TT NLDM libraries (RVT, LVT
and SLVT), copies of the macro Liberty files with their clocked arcs made
combinational (``power/macro*.lib``), the TT SPEF, the drivers and loads of
the SDC's ports and these rates, and writes each instance's internal,
switching and leakage power to ``power/instances.tsv``. Only ``u_lane0`` is
counted in SO41, and SO43 counts each of the four lanes with SO41's total.

The sign-off then adds ``power.macro_mw`` from the limits files to every
macro: 1.5 mW for each ``fakeram_256x64``, 1.0 mW for each
``fakeregfile_64x64`` and 2.5 mW for each ``fakeram7_64x256`` and
``fakeram_256x128``, the specification's per-macro power at full clock.
These additions enter the total and the macro group but none of the three
kinds, so the kinds add up to 20.99 mW in SO41 and 38.55 mW in SO43. They do
not follow activity. The power check's lines in SO41's ``report.json``::

    "text": "26.99 mW on the run test=workload,seed=9, mode func, corner TT"
    "the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"

and in SO43's::

    "text": "158 mW on the run test=workload,seed=9, mode func, corner TT"
    "each kura_lane counts with the 26.99 mW of its own run"

Every SRAM figure below rests on the kit's abstract SRAM Liberty and on
``power.macro_mw``, so it is an estimate.

Power by kind and group
-----------------------

The kind and group totals are the sign-off's figures (``report.json``).
The split of each group by kind was summed from ``power/instances.tsv``,
with the sign-off's group lists (the ``GROUP`` lines of
``power/clocks.log``). Registers are the sequential group, every cell whose
output carries a clock is the clock group (clock buffers and ICGs), and the
SRAMs are the macro group. These sums give the sign-off's group figures to
0.001 mW, so no separate ``report_power`` session was needed.

.. list-table:: Lane, SO41 (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network
     - 1.897
     - 1.778
     - 0.005
     - 3.680
   * - sequential
     - 4.390
     - 0.113
     - 0.017
     - 4.521
   * - combinational
     - 1.154
     - 1.290
     - 0.101
     - 2.544
   * - SRAM macros, Liberty
     - 9.708
     - 0.019
     - 0.516
     - 10.243
   * - SRAM macros, ``power.macro_mw``
     -
     -
     -
     - 6.000
   * - lane
     - 17.149
     - 3.200
     - 0.638
     - 26.988

.. list-table:: Top, SO43 (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network
     - 2.201
     - 2.066
     - 0.003
     - 4.271
   * - sequential
     - 4.049
     - 0.018
     - 0.013
     - 4.079
   * - combinational
     - 0.193
     - 0.220
     - 0.079
     - 0.493
   * - SRAM macros, Liberty
     - 28.795
     - 0.009
     - 0.902
     - 29.706
   * - SRAM macros, ``power.macro_mw``
     -
     -
     -
     - 11.500
   * - top logic and SRAMs
     - 35.238
     - 2.313
     - 0.997
     - 50.049
   * - four lanes at SO41's figure
     - 68.597
     - 12.802
     - 2.552
     - 107.950
   * - top with its lanes
     - 103.835
     - 15.115
     - 3.549
     - 157.999

The lanes' row includes their 24.0 mW of ``power.macro_mw``, and the last
row 35.5 mW in all. The sign-off's macro group for the top, 149.157 mW,
holds the lanes and the top's seven SRAMs together. With the lanes opened
up, the top with its lanes has 18.99 mW in clock networks, 22.16 mW in
registers, 10.67 mW in combinational cells and 106.18 mW in SRAMs.

Largest instances
-----------------

The fifteen largest rows of each ``power/instances.tsv`` (Liberty power
alone, in uW):

.. list-table:: Lane, SO41
   :header-rows: 1

   * - Instance
     - Cell
     - Unit
     - Internal
     - Switching
     - Leakage
     - Total
   * - ``g_bank[1].u_bank.u_ram``
     - fakeram_256x64
     - ``lane_bank_ram``, bank 1
     - 2,427.0
     - 8.7
     - 128.9
     - 2,564.6
   * - ``g_bank[3].u_bank.u_ram``
     - fakeram_256x64
     - ``lane_bank_ram``, bank 3
     - 2,427.0
     - 8.4
     - 128.9
     - 2,564.3
   * - ``g_bank[2].u_bank.u_ram``
     - fakeram_256x64
     - ``lane_bank_ram``, bank 2
     - 2,427.0
     - 1.0
     - 128.9
     - 2,556.9
   * - ``g_bank[0].u_bank.u_ram``
     - fakeram_256x64
     - ``lane_bank_ram``, bank 0
     - 2,427.0
     - 0.9
     - 128.9
     - 2,556.8
   * - ``clkbuf_4_8_0_compute_clk``
     - BUFx24_ASAP7_75t_L
     - clock tree, ``compute_clk`` behind ``u_compute_gate``
     - 9.9
     - 25.3
     - 0.0
     - 35.2
   * - ``clkbuf_4_9_0_compute_clk``
     - BUFx12f_ASAP7_75t_L
     - clock tree, ``compute_clk``
     - 5.2
     - 21.7
     - 0.0
     - 26.9
   * - ``clkbuf_4_5_0_compute_clk``
     - BUFx12f_ASAP7_75t_L
     - clock tree, ``compute_clk``
     - 5.2
     - 21.4
     - 0.0
     - 26.6
   * - ``clkbuf_4_13_0_compute_clk``
     - BUFx12f_ASAP7_75t_L
     - clock tree, ``compute_clk``
     - 5.2
     - 20.6
     - 0.0
     - 25.8
   * - ``clkbuf_4_11_0_compute_clk``
     - BUFx12f_ASAP7_75t_L
     - clock tree, ``compute_clk``
     - 5.2
     - 19.1
     - 0.0
     - 24.3
   * - ``clkbuf_4_10_0_compute_clk``
     - BUFx12f_ASAP7_75t_L
     - clock tree, ``compute_clk``
     - 5.2
     - 19.0
     - 0.0
     - 24.2
   * - ``clknet_3_2_0_gclk_regs_far``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``gclk`` trunk
     - 6.9
     - 15.8
     - 0.0
     - 22.7
   * - ``g_bank__0___u_bank_u_ram_clk_buffer``
     - BUFx24_ASAP7_75t_L
     - clock tree, bank 0 clock pin
     - 10.2
     - 12.4
     - 0.0
     - 22.5
   * - ``clknet_4_6_0_compute_clk_far``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``compute_clk``
     - 6.8
     - 13.9
     - 0.0
     - 20.7
   * - ``clkbuf_3_3_0_gclk_regs``
     - BUFx12f_ASAP7_75t_L
     - clock tree, ``gclk`` trunk
     - 5.3
     - 15.4
     - 0.0
     - 20.7
   * - ``clkbuf_3_0_0_gclk_regs``
     - BUFx12f_ASAP7_75t_L
     - clock tree, ``gclk`` trunk
     - 5.2
     - 14.5
     - 0.0
     - 19.7

.. list-table:: Top, SO43
   :header-rows: 1

   * - Instance
     - Cell
     - Unit
     - Internal
     - Switching
     - Leakage
     - Total
   * - ``u_input_fifo.u_ram.g_slice[3].u_macro``
     - fakeregfile_64x64
     - ``tes_fifo_ram``, slice 3
     - 5,380.7
     - 0.5
     - 128.9
     - 5,510.1
   * - ``u_input_fifo.u_ram.g_slice[2].u_macro``
     - fakeregfile_64x64
     - ``tes_fifo_ram``, slice 2
     - 5,380.7
     - 0.4
     - 128.9
     - 5,510.0
   * - ``u_input_fifo.u_ram.g_slice[0].u_macro``
     - fakeregfile_64x64
     - ``tes_fifo_ram``, slice 0
     - 5,380.7
     - 0.3
     - 128.9
     - 5,509.9
   * - ``u_input_fifo.u_ram.g_slice[1].u_macro``
     - fakeregfile_64x64
     - ``tes_fifo_ram``, slice 1
     - 5,380.7
     - 0.2
     - 128.9
     - 5,509.8
   * - ``u_output_buffer.u_out_ram.u_low_half``
     - fakeram_256x128
     - ``tes_out_ram``, low half
     - 2,425.8
     - 7.2
     - 128.9
     - 2,561.9
   * - ``u_output_buffer.u_out_ram.u_high_half``
     - fakeram_256x128
     - ``tes_out_ram``, high half
     - 2,424.7
     - 0.7
     - 128.9
     - 2,554.3
   * - ``u_header_queue.u_ram.u_macro``
     - fakeram7_64x256
     - ``tes_header_ram``
     - 2,421.3
     - 0.0
     - 128.9
     - 2,550.2
   * - ``u_input_fifo_u_ram_g_slice__3___u_macro_wclk_buffer``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``sclk`` to slice 3 ``wclk``
     - 8.3
     - 20.9
     - 0.0
     - 29.2
   * - ``clkbuf_1_1__f_u_input_fifo.port_clk``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``port_clk`` behind ``u_port_gate``
     - 8.3
     - 20.1
     - 0.0
     - 28.4
   * - ``u_input_fifo_u_ram_g_slice__1___u_macro_wclk_buffer``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``sclk`` to slice 1 ``wclk``
     - 8.3
     - 19.6
     - 0.0
     - 28.0
   * - ``clkbuf_1_0__f_gclk_strip_1_tap_net``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``gclk`` trunk
     - 6.8
     - 18.0
     - 0.0
     - 24.9
   * - ``clkbuf_1_0__f_u_input_fifo.port_clk``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``port_clk``
     - 8.2
     - 15.3
     - 0.0
     - 23.5
   * - ``u_input_fifo_u_ram_g_slice__2___u_macro_wclk_buffer``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``sclk`` to slice 2 ``wclk``
     - 8.3
     - 14.9
     - 0.0
     - 23.2
   * - ``clkbuf_1_0__f_gclk_east_tap_net``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``gclk`` to ``tes_output_buffer``
     - 6.8
     - 16.4
     - 0.0
     - 23.2
   * - ``gclk_trunk_root``
     - BUFx16f_ASAP7_75t_L
     - clock tree, ``gclk`` trunk
     - 6.8
     - 16.1
     - 0.0
     - 22.9

The four lanes read zero in SO43's table and count 26.99 mW each, so they
stand above every row. With ``power.macro_mw`` a FIFO slice counts
6.51 mW in the total, each output buffer half and the header queue
5.05 to 5.06 mW, and a lane bank 4.06 mW.

The clock cells were assigned to branches by tracing the final netlists
(``6_final.v``) from each cell to its ICG or clock port and down to the
register and macro clock pins that it drives:

.. list-table:: Clock network by branch (mW, cells)
   :header-rows: 1

   * - Level
     - Branch
     - Cells
     - Power
   * - lane
     - ``compute_clk``, behind ``u_compute_gate``
     - 203
     - 2.238
   * - lane
     - ``gclk`` trunk, shared by several units
     - 69
     - 0.778
   * - lane
     - ``gclk`` to ``lane_result`` registers
     - 23
     - 0.216
   * - lane
     - ``gclk`` to the spine registers
     - 22
     - 0.209
   * - lane
     - ``gclk`` to ``lane_fill`` registers
     - 9
     - 0.078
   * - lane
     - ``gclk`` to the four bank clock pins
     - 4
     - 0.078
   * - lane
     - the rest (branches of the 16 small gates, 17 ICGs, ``gclk`` to ``lane_gather``)
     - 367
     - 0.081
   * - top
     - ``gclk`` trunk, shared by several units
     - 212
     - 1.835
   * - top
     - ``gclk`` to ``tes_parser`` registers
     - 42
     - 0.445
   * - top
     - ``gclk`` to ``tes_output_buffer`` registers and gates
     - 76
     - 0.391
   * - top
     - ``gclk`` to ``tes_distributor`` registers
     - 33
     - 0.344
   * - top
     - ``port_clk``, behind ``u_port_gate`` (``sclk``)
     - 21
     - 0.293
   * - top
     - SRAM clock pins (``sclk`` 0.103, ``gclk`` 0.130)
     - 11
     - 0.233
   * - top
     - ``sclk`` trunk, FIFO and reset registers
     - 61
     - 0.365
   * - top
     - the rest (lane pins 0.109, header queue 0.091, factor processor 0.051, gates' branches)
     - 198
     - 0.365

SRAM share and clock pins
-------------------------

Each macro's Liberty charges internal power on both edges of each clock pin
with no ``when`` condition, so a clock edge costs the same whether the macro
is enabled or not. The bank's clock pin, from SO41's ``power/macro0.lib``
(the same 1.345 on ``clk`` of the other macros and on ``rclk`` and ``wclk``
of ``fakeregfile_64x64``, energies in pJ)::

    pin(clk)   {
        direction : input;
        capacitance : 0.025;
        clock : true;
        min_period           : 0.157 ;
        internal_power(){
            rise_power(fakeram_256x64_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
            fall_power(fakeram_256x64_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
        }
    }

SO43's activity has 1.80019e9 transitions a second on ``gclk`` and 2.20022e9
on ``sclk``, so a clock pin costs 2.421 mW on ``gclk`` and 2.959 mW on
``sclk``. A bank's internal power, 2.427 mW, is 2.421 mW of clock pin and
0.006 mW of the other pins.

.. list-table:: SRAM share (mW)
   :header-rows: 1

   * - Level
     - SRAM, Liberty
     - ``power.macro_mw``
     - SRAM in all
     - Share of the level
     - Clock pins
     - Clock pins' share of the level
   * - lane, 4 bank ``clk`` pins (SO41)
     - 10.243
     - 6.000
     - 16.243
     - 60.2% of 26.99
     - 9.685
     - 35.9%
   * - top alone, 11 clock pins (SO43)
     - 29.706
     - 11.500
     - 41.206
     - 82.3% of 50.05
     - 28.786
     - 57.5%
   * - top with lanes, 27 clock pins (SO43, SO41)
     - 70.677
     - 35.500
     - 106.177
     - 67.2% of 158.00
     - 67.526
     - 42.7%

The clock pins take 59.6% of the lane's SRAM figure and 69.9% of the top's.
The rest is ``power.macro_mw`` and 0.129 mW of leakage a macro.

Access rates (A1)
-----------------

A1 ran the locked testbench ``tb/kura_tes_tb.sv`` on the RTL of a clean clone
of b2267dd, built with Verilator 5.046 (``--binary --timing``, the sign-off
bench's ``--x-initial unique --x-assign unique``, one simulation thread), with
the macro models in ``rtl/macros/`` and the ICG model in ``tb/models/``.
A bind file outside the repository puts one counter on each macro clock pin
and on each ``tes_clock_gate``. The counter counts the rising edges of the
pin and those edges at which the enable was high just before the edge::

    bind fakeram_256x64 acct_edge_counter acct_clk (.clock(clk), .active(ce_in));
    bind fakeregfile_64x64 acct_edge_counter acct_wclk (.clock(wclk), .active(wen_in));
    bind fakeregfile_64x64 acct_edge_counter acct_rclk (.clock(rclk), .active(ren_in));
    bind fakeram7_64x256 acct_edge_counter acct_clk (.clock(clk), .active(ce_in));
    bind fakeram_256x128 acct_edge_counter acct_clk (.clock(clk), .active(ce_in));
    bind tes_clock_gate acct_edge_counter acct_open (.clock(clk), .active(open));

It ran the sign-off's power run, ``+verilator+seed+1 +test=workload +seed=9
+period_ns=1.111``, which passed with the sign-off's figures::

    [41613.963 ns] steady state: 2511 points of patches 5 to 35 in 28670 gclk cycles
    FIGURE cycles_per_point 11.422
    FIGURE steady_start_ns 4286.6
    FIGURE steady_end_ns 36139.0
    BENCH PASS
    ACCT kura_tes_tb.dut.u_lane0.g_bank[0].u_bank.u_ram.acct_clk run 37457 9440 window 28670 7108

Counts were taken over two windows. The whole run, 0 to 41,613.963 ns, has
37,457 ``gclk`` and 45,780 ``sclk`` rising edges and is the window that the
sign-off's power averages over (the bench's ``FIGURE cycles`` reads 37,456).
The bench's steady state, 4,286.6 to 36,139.0 ns, has 28,670 ``gclk`` and
35,041 ``sclk`` edges. The workload is 40 quad patches with one attribute,
361 input beats and 3,240 output beats. The testbench has sent 353 of the
input beats by 944 ns, and the FIFO takes no write in the steady state.

.. list-table:: Lane banks, edges with ``ce_in`` high (A1)
   :header-rows: 1

   * - Lane
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Share
   * - whole run, each lane 0 to 3
     - 9,440 / 37,457
     - 9,440 / 37,457
     - 9,440 / 37,457
     - 9,440 / 37,457
     - 25.20%
   * - steady state, lane 0
     - 7,108 / 28,670
     - 7,108
     - 7,108
     - 7,108
     - 24.79%
   * - steady state, lane 1
     - 7,104 / 28,670
     - 7,104
     - 7,104
     - 7,104
     - 24.78%
   * - steady state, lane 2
     - 7,099 / 28,670
     - 7,099
     - 7,100
     - 7,100
     - 24.76%
   * - steady state, lane 3
     - 7,102 / 28,670
     - 7,102
     - 7,103
     - 7,103
     - 24.77%

Over the run every bank of every lane takes 320 writes and 9,120 reads (36
writes in the steady state), since the fill broadcasts to all lanes and the
points go to the lanes in turn.

.. list-table:: Top SRAM ports, edges with an access (A1)
   :header-rows: 1

   * - Port
     - Clock
     - Whole run
     - Share
     - Steady state
     - Share
   * - FIFO slices 0 to 3, ``wclk`` (``wen_in``), each
     - ``sclk``
     - 361 / 45,780
     - 0.79%
     - 0 / 35,041
     - 0.00%
   * - FIFO slices 0 to 3, ``rclk`` (``ren_in``), each
     - ``gclk``
     - 361 / 37,457
     - 0.96%
     - 37 / 28,670
     - 0.13%
   * - header queue ``clk`` (``ce_in``)
     - ``gclk``
     - 78 / 37,457
     - 0.21%
     - 36 / 28,670
     - 0.13%
   * - output buffer low half ``clk`` (``ce_in``)
     - ``gclk``
     - 6,480 / 37,457
     - 17.30%
     - 5,019 / 28,670
     - 17.51%
   * - output buffer high half ``clk`` (``ce_in``)
     - ``gclk``
     - 6,480 / 37,457
     - 17.30%
     - 5,019 / 28,670
     - 17.51%

The header queue took 39 writes and 39 reads, since one of the 40 headers
arrived at an empty queue and took the bypass. Each output buffer half took
3,240 writes and 3,240 reads. A1's shares agree with the share of time that
each enable pin is high in the sign-off's gate-level activity to four
digits (bank 0 ``ce_in`` 0.252027 in SO41, FIFO ``wen_in`` 0.00788555,
``ren_in`` 0.00963789 and output buffer ``ce_in`` 0.173002 in SO43).

Clock gate coverage
-------------------

Registers were counted in R24's final netlists by the first name of their
hierarchy and by tracing each register's ``CLK`` net through buffers to an
ICG or a clock port. A gate's open share is the share of its clock's rising
edges at which ``enable | ~rst_n`` was high in A1. The register power is
the sum of the registers' rows in ``power/instances.tsv``.

.. list-table:: Lane units (R24 netlist, A1, SO41)
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate
     - Gates
     - Open, whole run (steady)
     - Register power, ungated and gated (mW)
   * - spine and reset registers (``kura_lane``)
     - 376
     - 0
     -
     -
     - 0.416, 0
   * - ``lane_fill``
     - 1,176
     - 1,056
     - ``u_entry_gate`` x4, 264 each
     - 0.26% (0.03%)
     - 0.149, 0.010
   * - ``lane_gather``
     - 889
     - 681
     - ``u_queue_gate`` x4, 117 each, and ``u_compute_gate``, 213
     - queue gates 0.58 to 0.59% (0.55%), compute gate as below
     - 0.235, 0.327
   * - ``lane_weights``
     - 2,106
     - 2,106
     - ``u_compute_gate``
     - 98.92 to 99.08% over lanes 0 to 3 (100%)
     - 0, 2.326
   * - ``lane_fma``
     - 372
     - 372
     - ``u_compute_gate``
     - as above
     - 0, 0.624
   * - ``lane_combine``
     - 0
     - 0
     -
     -
     - no registers at one unit
   * - ``lane_result``
     - 1,467
     - 1,104
     - ``u_entry_gate`` x8, 138 each
     - entries 0, 2, 4, 6 at 1.12 to 1.13% (1.10%), entries 1, 3, 5, 7 at 3.28 to
       3.30% (3.29%)
     - 0.401, 0.033
   * - ``lane_bank_ram`` x4
     - 4 macros
     - none
     - ``clk`` straight from ``gclk``
     -
     -
   * - lane
     - 6,386
     - 5,319 (83.3%)
     - 17 gates
     -
     - 1.201, 3.320

The fill, gather and result gates open on the same number of edges in all
four lanes.
``u_compute_gate`` is open on 37,051, 37,057, 37,083 and 37,113 of 37,457
edges in lanes 0 to 3 (98.92, 98.93, 99.00 and 99.08%), and on every edge of
the steady state. SO41's activity gives 0.989161 for its ``ENA`` pin in
lane 0.

.. list-table:: Top units (R24 netlist, A1, SO43)
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate
     - Gates
     - Open, whole run (steady)
     - Register power, ungated and gated (mW)
   * - ``tes_input_fifo``
     - 322 (36 ungated on ``sclk``, 30 on ``gclk``)
     - 256
     - ``u_port_gate`` on ``sclk``, enabled by ``in_ready``
     - 97.96% (100%)
     - 0.083, 0.347
   * - ``tes_parser``
     - 1,062
     - 0
     -
     -
     - 1.177, 0
   * - ``tes_header_queue``
     - 262
     - 0
     -
     -
     - 0.294, 0
   * - ``tes_factor_proc``
     - 352
     - 0
     -
     -
     - 0.399, 0
   * - ``tes_domain_gen``
     - 233
     - 0
     -
     -
     - 0.261, 0
   * - ``tes_distributor``
     - 891
     - 0
     -
     -
     - 0.972, 0
   * - ``tes_output_buffer``
     - 1,700
     - 1,417
     - ``u_capture_gate``, 137
     - 17.35% (17.51%)
     - 0.316, 0.111
   * -
     -
     -
     - ``u_flag_gate`` x8, 64 each
     - 3.13 to 3.38% (3.02 to 3.35%)
     -
   * -
     -
     -
     - ``u_queue_gate`` x3, 256 each
     - 2.93% (2.92%)
     -
   * - ``tes_reset_ctrl``
     - 29 (16 on ``sclk``)
     - 0
     -
     -
     - 0.037, 0
   * - output reset synchronizer
     - 2
     - 0
     -
     -
     - 0.002, 0
   * - credit return stages (``g_credit_return``)
     - 35
     - 0
     -
     -
     - 0.040, 0
   * - other ``kura_tes`` registers
     - 34 (1 on ``sclk``)
     - 0
     -
     -
     - 0.039, 0
   * - top
     - 4,922
     - 1,673 (34.0%)
     - 13 gates
     -
     - 3.620, 0.458

The seven SRAM clock pins and the four lane clock pins at the top have no
gate either. SO43's activity gives the ICG ``ENA`` pins the same shares as
A1 (``u_port_gate`` 0.979598, ``u_capture_gate`` 0.17349).

What was not measured
---------------------

- No separate power session (A2) was run. The power figures are SO41's or
  SO43's, and the split by kind and group is a sum of their instance tables.
- SO41 measures ``u_lane0`` alone, and SO43 counts lanes 1 to 3 at the same
  26.99 mW. A1 shows the same bank access counts in all four lanes and
  compute gate shares within 0.2 points of each other, but the power of
  lanes 1 to 3 was not measured.
- A1's counts are from RTL. They were compared with the high-time shares of
  the enable pins in the sign-off's netlist activity, not cycle by cycle.
- Glitch power is left out, as the sign-off notes, and every SRAM figure
  rests on the kit's abstract Liberty.

What the account shows
----------------------

The main idle consumers are the SRAM clock pins, which the Liberty charges on
every edge. In a lane they take 9.69 mW (35.9% of SO41's 26.99 mW) while each
bank is accessed on 25.2% of edges. At the top they take 28.79 mW (57.5% of
the 50.05 mW of the top alone) while the FIFO ports are accessed on 0.79% and
0.96% of edges, the header queue on 0.21% and the output buffer halves on
17.3%. Gating each macro clock by its access would save the clock pin's power
times its idle share, taken from A1 over the whole run, with the clock pin
power at SO43's clock rates. That is 1.81 mW a bank and 7.24 mW a lane, which
takes the lane to about 19.7 mW. At the top it saves 11.74 mW on the FIFO
write clocks, 9.59 mW on the FIFO read clocks, 2.42 mW on the header queue and
4.00 mW on the output buffer, 27.76 mW in all. With four gated lanes the top
would come to about 101.3 mW. These are estimates. They leave out the power of
the gates themselves (0.3 to 2.5 uW for each ICGx1 in SO41 and SO43) and the
saving in the macros' clock branches (0.078 mW a lane and 0.233 mW at the top,
before gating). The 35.5 mW of ``power.macro_mw`` does not follow activity and
stays in the total.

Other large consumers also idle on this workload. Each figure below is the registers'
power and then their clock branch's, from SO41 or SO43.

- The lane's 376 spine registers have no gate and take 0.42 mW and 0.21 mW.
  Fill beats pass on 0.85% of cycles and point commands on 8.65% (SO41's
  activity on ``spine_in_fill_valid`` and ``spine_in_cmd_valid``).
- Outside their gates, ``lane_result``'s 363 registers take 0.40 mW and
  0.22 mW, ``lane_gather``'s 208 take 0.24 mW and ``lane_fill``'s 120 take
  0.15 mW and 0.08 mW.
- ``tes_parser`` has 1,062 registers without a gate, at 1.18 mW and
  0.45 mW, while the FIFO is read on 0.96% of cycles (0.13% in the steady
  state).
- ``tes_distributor`` has 891, at 0.97 mW and 0.34 mW, with a point command
  on 8.65% of cycles.
- ``tes_factor_proc`` takes 0.40 mW and 0.05 mW, ``tes_header_queue``
  0.29 mW and 0.09 mW and ``tes_domain_gen`` 0.26 mW and 0.01 mW. They work
  per patch or per point. The output buffer's 283 registers outside its
  gates take 0.32 mW.
- The FIFO port registers behind ``u_port_gate`` take 0.35 mW and 0.29 mW.
  The gate's enable is ``in_ready``, so it stays open on 98% of ``sclk``
  edges while 0.79% of them write.
- The ``gclk`` trunks take 0.78 mW a lane and 1.84 mW at the top.
- Leakage is 0.64 mW a lane and 1.00 mW at the top. The SRAMs hold 0.52 mW
  and 0.90 mW of it (0.129 mW a macro), which no clock gate reaches.

The lane's ``compute_clk`` branch (2.24 mW of clock cells and 3.27 mW of
registers) is behind a gate, but the gate is open on 99% of edges, since
every lane is busy through the whole steady state.
