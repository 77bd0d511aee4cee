Hand-off reports of R24
=======================

``make handoff`` on the release run R24 wrote the aging timing reports, the
clock-sink reports of the hand-off SDCs and the clock-layer reports, and ran
``make view-outputs``. These excerpts are cut from them unchanged.

Registers without a clock
-------------------------

From every aging timing report, both modes::

  hierarchy_timing_func_FF.txt       registers with no clock arrival: 0 of 30489 clock pins
  hierarchy_timing_func_SS.txt       registers with no clock arrival: 0 of 30489 clock pins
  hierarchy_timing_shift_FF.txt      registers with no clock arrival: 0 of 30489 clock pins
  hierarchy_timing_shift_SS.txt      registers with no clock arrival: 0 of 30489 clock pins
  kura_lane_timing_func_FF.txt       registers with no clock arrival: 0 of 6390 clock pins
  kura_lane_timing_func_SS.txt       registers with no clock arrival: 0 of 6390 clock pins
  kura_lane_timing_shift_FF.txt      registers with no clock arrival: 0 of 6390 clock pins
  kura_lane_timing_shift_SS.txt      registers with no clock arrival: 0 of 6390 clock pins
  kura_tes_timing_func_FF.txt        registers with no clock arrival: 0 of 4933 clock pins
  kura_tes_timing_func_SS.txt        registers with no clock arrival: 0 of 4933 clock pins
  kura_tes_timing_shift_FF.txt       registers with no clock arrival: 0 of 4933 clock pins
  kura_tes_timing_shift_SS.txt       registers with no clock arrival: 0 of 4933 clock pins

From the hand-off SDC sessions in shift mode at SS (``build/handoff_sdc/LEVEL/reports/clock_sinks_shift_SS.txt``)::

  sdc /work/r24/build/handoff/kura_lane/kura_lane_shift.sdc
  seq_liberty /work/r24/build/handoff/liberty
  level      mode  corner clock       sinks  registers
  kura_lane  shift SS     gclk         6390       6390
  kura_lane  shift SS     none            0       6390
  sdc /work/r24/build/handoff/kura_tes/kura_tes_shift.sdc
  seq_liberty /work/r24/build/handoff/liberty
  level      mode  corner clock       sinks  registers
  kura_tes   shift SS     gclk         4624       4933
  kura_tes   shift SS     sclk          309       4933
  kura_tes   shift SS     none            0       4933

Worst slack of every report
---------------------------

::

  hierarchy_timing_func_FF.txt       worst hold slack at FF, func mode: 8.8 ps
  hierarchy_timing_func_SS.txt       worst setup slack at SS, func mode: 23.4 ps
  hierarchy_timing_func_SS.txt       worst hold slack at SS, func mode: 21.3 ps
  hierarchy_timing_shift_FF.txt      worst hold slack at FF, shift mode: 8.8 ps
  hierarchy_timing_shift_SS.txt      worst setup slack at SS, shift mode: 723.9 ps
  hierarchy_timing_shift_SS.txt      worst hold slack at SS, shift mode: 21.3 ps
  kura_lane_timing_func_FF.txt       worst hold slack at FF, func mode: 8.9 ps
  kura_lane_timing_func_SS.txt       worst setup slack at SS, func mode: 33.8 ps
  kura_lane_timing_func_SS.txt       worst hold slack at SS, func mode: 13.8 ps
  kura_lane_timing_shift_FF.txt      worst hold slack at FF, shift mode: 8.9 ps
  kura_lane_timing_shift_SS.txt      worst setup slack at SS, shift mode: 6377.8 ps
  kura_lane_timing_shift_SS.txt      worst hold slack at SS, shift mode: 13.8 ps
  kura_tes_timing_func_FF.txt        worst hold slack at FF, func mode: 8.8 ps
  kura_tes_timing_func_SS.txt        worst setup slack at SS, func mode: 18.3 ps
  kura_tes_timing_func_SS.txt        worst hold slack at SS, func mode: 21.3 ps
  kura_tes_timing_shift_FF.txt       worst hold slack at FF, shift mode: 8.8 ps
  kura_tes_timing_shift_SS.txt       worst setup slack at SS, shift mode: 723.9 ps
  kura_tes_timing_shift_SS.txt       worst hold slack at SS, shift mode: 21.3 ps

Flat hierarchy by interface group
---------------------------------

From ``hierarchy_timing_func_SS.txt``::

  Setup at SS, func mode

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         46.8        258        0
  output stream    gclk         29.3        519        0
  lane hops        gclk         23.4       2273        0
  crossing bounds  gclk        723.9          9        0
  crossing bounds  sclk        747.8          8        0
  resets           gclk         33.7       9405        0
  resets           sclk         63.3         35        0
  scan             gclk         23.4        132        0
  scan             sclk         66.0          2        0
  internal gclk    gclk         31.6      61987        0
  internal sclk    sclk         36.6        359        0

From ``hierarchy_timing_func_FF.txt``::

  Hold at FF, func mode

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         15.0        258        0
  output stream    gclk         15.4        519        0
  lane hops        gclk         10.9       2273        0
  crossing bounds  -      no paths
  resets           gclk         14.2       9402        0
  resets           sclk         12.2         34        0
  scan             gclk         10.9        132        0
  scan             sclk         30.7          2        0
  internal gclk    gclk          9.0      61987        0
  internal sclk    sclk          8.8        359        0

Views against flat timing
-------------------------

From ``make view-outputs``, with the rows of lanes 1 to 3 left out (the largest excess of any lane is -0.6 ps for hold and -0.4 ps for setup)::

  corner level    group   clock early_views early_flat hold_excess late_views late_flat setup_excess
  SS     kura_tes out     gclk        517.0      525.2        -8.2      931.2     931.2          0.0
  SS     kura_tes ready   sclk        526.5      530.7        -4.2      665.6     662.1         -3.5
  SS     kura_tes scan    gclk        537.1      545.5        -8.4     1120.6    1116.3         -4.3
  SS     kura_tes scan    sclk        443.9      448.0        -4.1      552.8     551.6         -1.2
  SS     u_lane0  credit  gclk        402.5      403.8        -1.3      734.3     729.0         -5.3
  SS     u_lane0  result  gclk        385.6      386.3        -0.7      632.2     628.1         -4.1
  SS     u_lane0  scan    gclk        392.5      393.7        -1.2      674.4     670.4         -4.0
  SS     u_lane0  spine   gclk        436.1      436.7        -0.6      767.3     761.6         -5.7
  FF     kura_tes out     gclk        307.7      311.8        -4.1      510.2     509.1         -1.1
  FF     kura_tes ready   sclk        314.4      316.8        -2.4      376.7     372.4         -4.3
  FF     kura_tes scan    gclk        303.3      307.5        -4.2      642.8     635.1         -7.7
  FF     kura_tes scan    sclk        250.8      253.1        -2.3      302.8     299.1         -3.7
  FF     u_lane0  credit  gclk        235.3      236.6        -1.3      401.0     400.2         -0.8
  FF     u_lane0  result  gclk        227.4      228.6        -1.2      347.2     346.5         -0.7
  FF     u_lane0  scan    gclk        235.7      237.0        -1.3      373.9     373.5         -0.4
  FF     u_lane0  spine   gclk        252.8      253.7        -0.9      417.1     415.7         -1.4
  view_outputs: PASS

Clock wire by layer
-------------------

From ``kura_lane_clock_layers.txt`` and ``kura_tes_clock_layers.txt``::

  trunk wire on M5-M6: 94.1% of 5284.8 um, required 90%: PASS
  trunk wire on M6-M7: 93.1% of 6026.6 um, required 90%: PASS
