Hand-off timing and clock-layer reports of R20
==============================================

Chip integration receives the aging timing reports of both levels and a
clock-layer report with the hand-off views. ``make handoff-reports``, which
``make handoff`` also runs, writes them into ``build/handoff/reports/`` from
the final netlists, SPEF and databases:

.. list-table::
   :header-rows: 1

   * - Report
     - Content
   * - ``kura_lane_timing_<mode>_<corner>.txt``
     - the lane alone, with its own constraints
   * - ``kura_tes_timing_<mode>_<corner>.txt``
     - the top on the lane's Liberty view of the corner, as sign-off times it
   * - ``hierarchy_timing_<mode>_<corner>.txt``
     - the top and its four lanes flat, loaded as the flat timing check loads
       them
   * - ``kura_lane_clock_layers.txt``, ``kura_tes_clock_layers.txt``
     - clock wire above the leaf buffers by clock and layer, and every trunk
       net that leaves M5-M6 (lane) or M6-M7 (top)

Each level is timed in func and shift mode, one OpenSTA session for each
mode and corner: setup and hold at SS, hold at FF. A timing report opens with
the derates and uncertainties that the session applied, read back from
OpenSTA with ``write_sdc``, and the values of the derate script in the same
session. Then it gives the number of registers that no clock reaches, the
worst slack by interface group and capture clock, and the worst path of every
group in full. A group that must have paths and has none, a missing input or
a session that stops makes the target fail. A negative slack is marked
``VIOLATED`` but does not fail the target, since sign-off and flat timing
judge slack.

Run R20's reports were written by ``make handoff-reports
HANDOFF=build/handoff_new`` in 9 min 12 s, two sessions at a time on one
thread each. The flat sessions take 2 to 5.5 minutes each, the others under
one minute. The flat sessions share their loader with the flat timing check,
which now takes the mode from its caller. ``make flat-timing`` run again
afterwards wrote the same reports at SS and FF as on R20, line for line
except the run times.

Derates as applied
------------------

From ``hierarchy_timing_func_SS.txt`` and ``hierarchy_timing_func_FF.txt``
(the SRAM lines of the other three macros are the same)::

  SS:
    set_timing_derate -early 0.9500
    set_timing_derate -cell_delay -late 1.1235
    set_timing_derate -net_delay -late 1.0500
    set_timing_derate -cell_delay -late 1.2358 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
  FF:
    set_timing_derate -cell_delay -late -clock 1.0920
    set_timing_derate -cell_delay -late -data 1.0500
    set_timing_derate -cell_delay -late 1.1550 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
  Derate script values in this session: ocv 0.05, sram_margin 0.10, aging 1.0 (late, all cells), capture_aging 1.04 (late clock cells)

Worst slack
-----------

.. list-table:: Worst slack in ps, R20
   :header-rows: 1

   * - Level
     - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``kura_lane``
     - func
     - +14.3
     - +23.6
     - -2.8 (one endpoint)
   * - ``kura_lane``
     - shift
     - +6,399.1
     - +31.9
     - +10.9
   * - ``kura_tes``
     - func
     - +11.9
     - +23.0
     - +8.8
   * - ``kura_tes``
     - shift
     - +725.4
     - +23.0
     - +8.8
   * - hierarchy
     - func
     - +11.9
     - +23.0
     - +8.8
   * - hierarchy
     - shift
     - +725.4
     - +23.0
     - +8.8

The flat figures in func mode are those of ``make flat-timing`` on R20. The
setup figure in shift mode is the crossing bound of 909 ps, which the
constraints keep in both modes.

Flat hierarchy in func mode
---------------------------

The summary tables, as written::

  Setup at SS, func mode

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         11.9        258        0
  output stream    gclk         39.0        519        0
  lane hops        gclk         25.5       2273        0
  crossing bounds  gclk        725.4          9        0
  crossing bounds  sclk        752.4          8        0
  resets           gclk         53.9       9405        0
  resets           sclk         53.4         35        0
  scan             gclk         25.5        132        0
  scan             sclk         85.1          2        0
  internal gclk    gclk         42.2      61987        0
  internal sclk    sclk         42.8        359        0

  Hold at SS, func mode

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         47.4        258        0
  output stream    gclk         37.6        519        0
  lane hops        gclk         37.0       2273        0
  crossing bounds  -      no paths
  resets           gclk         39.0       9402        0
  resets           sclk         41.2         34        0
  scan             gclk         31.1        132        0
  scan             sclk        109.2          2        0
  internal gclk    gclk         23.0      61987        0
  internal sclk    sclk         33.4        359        0

  Hold at FF, func mode

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         17.8        258        0
  output stream    gclk         14.0        519        0
  lane hops        gclk         25.6       2273        0
  crossing bounds  -      no paths
  resets           gclk         13.9       9402        0
  resets           sclk         15.4         34        0
  scan             gclk         23.1        132        0
  scan             sclk         36.0          2        0
  internal gclk    gclk          8.8      61987        0
  internal sclk    sclk         11.2        359        0

The worst path at each corner, with the clock tree lines left out (``...``)::

  Input stream, worst setup path (11.9 ps)
  Startpoint: in_data[99] (input port clocked by sclk)
  Endpoint: u_input_fifo.port_data[99]$_DFF_P_
  Fanout    Cap   Slew  Delay   Time   Description
       1    2.9   20.9    6.6    6.6 ^ sclk (in)
  ...
       1    2.4   40.2   35.0  252.4 ^ u_input_fifo.u_port_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  ...
                        455.0  860.5 ^ input external delay
       1    2.5   19.4    5.7  866.2 ^ in_data[99] (in)
  ...
                  19.9    0.5 1166.8 ^ u_input_fifo.port_data[99]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              1166.8   data arrival time
                        909.0  909.0   clock sclk (rise edge)
  ...
                        -27.0 1203.8   clock uncertainty
                        -25.1 1178.7   library setup time
                                11.9   slack (MET)

  Internal gclk, worst hold path (23.0 ps), SS
  Startpoint: u_distributor.fill_credits[6]$_SDFF_PN0_
  Endpoint: u_distributor.fill_credits[8]$_SDFF_PN1_
  ...
       5    2.6   42.2   66.8  505.2 v u_distributor.fill_credits[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       2    0.9   25.5   21.2  526.6 ^ _25665_/Y (INVx1_ASAP7_75t_R)
       1    1.0   16.3   23.1  549.8 ^ _33475_/Y (AO32x1_ASAP7_75t_SL)
       1    0.6   10.2   18.5  568.4 ^ _33476_/Y (XOR2x2_ASAP7_75t_SL)
       1    0.5    8.4    5.7  574.1 v _33477_/Y (NAND2x1_ASAP7_75t_SL)
                   8.4    0.0  574.2 v u_distributor.fill_credits[8]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)
  ...
                          8.0  564.9   clock uncertainty
                        -17.8  547.1   clock reconvergence pessimism
                          4.1  551.2   library hold time
                                23.0   slack (MET)

  Internal gclk, worst hold path (8.8 ps), FF
  Startpoint: u_distributor.spine_fill_data[166]$_DFFE_PP_
  Endpoint: u_distributor.spine_fill_data[167]$_DFFE_PP_
  ...
       2    1.4   14.7   28.9  295.2 v u_distributor.spine_fill_data[166]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                  14.7    0.1  295.3 v u_distributor.spine_fill_data[167]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
  ...
                          8.0  329.3   clock uncertainty
                        -48.0  281.3   clock reconvergence pessimism
                          5.2  286.5   library hold time
                                 8.8   slack (MET)

Clock layers
------------

The shares repeat those of ``make lane-clock-layers top-clock-layers`` on
R20. From ``kura_tes_clock_layers.txt``::

  gclk wire on M6-M7: 93.1% of 4942.0 um
  sclk wire on M6-M7: 94.6% of 1055.0 um
  281 trunk nets leave M6-M7
  net                                                          clock      off_um     net_um
  clknet_1_0__leaf_gclk_strip_1_tap_net                        gclk         11.4       53.4
  clknet_0_u_output_buffer.g_flag_group\[0\].u_flag_gate.gated_clk gclk         10.8       20.6
  clknet_4_9_0_gclk_west_tap_net                               gclk         10.3       32.3
  trunk wire on M6-M7: 93.3% of 5997.0 um, required 90%: PASS

From ``kura_lane_clock_layers.txt``::

  gclk wire on M5-M6: 94.2% of 5291.1 um
  183 trunk nets leave M5-M6
  clknet_3_7_0_gclk_regs_far_net                               gclk         14.4       75.4
  clknet_1_1__leaf_u_fill.g_entry\[1\].u_entry_gate.gated_clk  gclk         13.4       70.5
  trunk wire on M5-M6: 94.2% of 5291.1 um, required 90%: PASS

Every trunk net leaves the preferred layers for a short way, since its via
stacks down to the buffer pins count on M2 to M4. Four nets of the top and
two of the lane spend 10 um or more off them, at most 14.4 um.

What the reports show
---------------------

The lane alone misses hold at FF in func mode by 2.8 ps, at one endpoint
(``scan_in[7]`` to ``u_weights.axis_weight[51]$_DFFE_PP_/SI``), under the
capture-clock derate of 1.04. Sign-off gives the lane +7.4 ps of hold at FF
(SO28). This is the gap at the lane's scan inputs that the project overview
lists under "What is closed and what is open" (probes Q6 and Q6b). In the hierarchy the same inputs are
driven by the top, and the worst hold at FF is +23.1 ps on scan paths and
+25.6 ps on lane hops.

In shift mode, OpenSTA gives no clock arrival at the output of a clock gate
whose test enable is held at 1 by case analysis. The registers behind those
gates have no clock, so their paths are not timed in shift mode: 5,319 of
the lane's 6,390 registers, 1,673 of the top's 4,933 (the lanes' views
counted as four) and 22,949 of 30,489 in the hierarchy. Each shift report
says so in its header, and its figures cover the other registers only. The
cause inside the tool was not traced, and whether sign-off's shift mode
sees the same gap was not checked.

The lane's setup at SS, +14.3 ps from ``spine_in_fill_data[10]`` to
``spine_out_fill_data[10]$_DFF_P_``, is 23.8 ps below the +38.1 ps of SO28.
The difference was not traced.

Checks on bad inputs
--------------------

Each bad input lived in a scratch folder under ``build/``:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - What it printed
   * - ``kura_lane_timing_shift_SS.txt``
     - the lane's SDC followed by ``set_false_path`` from ``scan_in*`` and to
       ``scan_out*``
     - ``failed: scan has no setup path in shift mode`` (and hold),
       ``FAIL``; the report is kept as ``.failed``; exit 2
   * - ``kura_lane_timing_func_SS.txt``
     - an empty lane SPEF
     - ``6_final.spef is missing or empty``; exit 2
   * - ``kura_lane_timing_func_SS.txt``
     - the lane SPEF without its second net
     - ``no parasitics on the loaded net of
       g_fma\[0\].u_fma.u_adder.exponent_3\[9\]$_DFF_P_/QN``,
       ``1 loaded nets without parasitics``; exit 2
   * - ``kura_lane_clock_layers.txt``
     - ``sclk`` named as a lane clock port
     - ``clock_layers: no clock port sclk``; no report; exit 2

The first full run also stopped on a fault of the report script (an
unclocked endpoint in shift mode), and the target failed with it.

Not covered
-----------

The TT corner is not reported. The top alone is timed on the lane's views,
which carry no derate in their checks, so its paths into the lanes read
kinder than the hierarchy's. The reports judge no slack. Groups share paths,
so their endpoint counts do not add up to a total.
