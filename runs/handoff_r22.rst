Hand-off timing and clock-layer reports of R22
==============================================

``make handoff`` on the release run R22 wrote the aging timing reports and the
clock-layer reports into ``build/handoff/reports/``. These excerpts are cut
from them unchanged: the derates as the flat SS session applied them, the
worst slack of every report, the summary by interface group of the flat
hierarchy in func mode at each corner, the worst path of each corner
shortened to its head and totals, and the head of each clock-layer report.

Derates as applied
------------------

From ``hierarchy_timing_func_SS.txt`` (the first of the four SRAM pairs)::

  Derates and uncertainties as applied, read back from OpenSTA (write_sdc of this session):
    set_clock_uncertainty -setup 33.0000 gclk
    set_clock_uncertainty -hold 8.0000 gclk
    set_clock_uncertainty -setup 27.0000 sclk
    set_clock_uncertainty -hold 8.0000 sclk
    set_timing_derate -early 0.9500
    set_timing_derate -cell_delay -late 1.1235
    set_timing_derate -net_delay -late 1.0500
    set_timing_derate -cell_delay -early 0.8550 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
    set_timing_derate -cell_delay -late 1.2358 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
  Derate script values in this session: ocv 0.05, sram_margin 0.10, aging 1.07 (late, all cells), capture_aging 1.0 (late clock cells)

Worst slack of every report
---------------------------

::

  hierarchy_timing_func_FF.txt       worst hold slack at FF, func mode: 8.6 ps
  hierarchy_timing_func_SS.txt       worst setup slack at SS, func mode: 22.5 ps
  hierarchy_timing_func_SS.txt       worst hold slack at SS, func mode: 9.6 ps
  hierarchy_timing_shift_FF.txt      worst hold slack at FF, shift mode: 8.6 ps
  hierarchy_timing_shift_SS.txt      worst setup slack at SS, shift mode: 719.2 ps
  hierarchy_timing_shift_SS.txt      worst hold slack at SS, shift mode: 15.3 ps
  kura_lane_timing_func_FF.txt       worst hold slack at FF, func mode: 7.7 ps
  kura_lane_timing_func_SS.txt       worst setup slack at SS, func mode: 37.7 ps
  kura_lane_timing_func_SS.txt       worst hold slack at SS, func mode: 23.6 ps
  kura_lane_timing_shift_FF.txt      worst hold slack at FF, shift mode: 10.9 ps
  kura_lane_timing_shift_SS.txt      worst setup slack at SS, shift mode: 6398.8 ps
  kura_lane_timing_shift_SS.txt      worst hold slack at SS, shift mode: 31.9 ps
  kura_tes_timing_func_FF.txt        worst hold slack at FF, func mode: 8.6 ps
  kura_tes_timing_func_SS.txt        worst setup slack at SS, func mode: 33.2 ps
  kura_tes_timing_func_SS.txt        worst hold slack at SS, func mode: 17.1 ps
  kura_tes_timing_shift_FF.txt       worst hold slack at FF, shift mode: 8.6 ps
  kura_tes_timing_shift_SS.txt       worst setup slack at SS, shift mode: 719.2 ps
  kura_tes_timing_shift_SS.txt       worst hold slack at SS, shift mode: 16.4 ps

Setup at SS, flat hierarchy, func mode
--------------------------------------

::

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         39.2        258        0
  output stream    gclk         56.4        519        0
  lane hops        gclk         22.5       2273        0
  crossing bounds  gclk        719.2          9        0
  crossing bounds  sclk        752.3          8        0
  resets           gclk         55.9       9405        0
  resets           sclk         68.1         35        0
  scan             gclk         22.5        132        0
  scan             sclk         80.0          2        0
  internal gclk    gclk         46.2      61987        0
  internal sclk    sclk         33.2        359        0

Worst path, lane hops, worst setup path, head and totals (22.5 ps)::

  Startpoint: u_lane0/spine_out_fill_data[192]$_DFF_P_
  Endpoint: scan_out[2] (output port clocked by gclk)
  Path Group: gclk
  Path Type: max
                          0.0    0.0   clock gclk (rise edge)
                              1108.3   data arrival time
                       1111.0 1111.0   clock gclk (rise edge)
                        -33.0 1574.7   clock uncertainty
                          0.0 1574.7   clock reconvergence pessimism
                       -444.0 1130.7   output external delay
                              1130.7   data required time
                              1130.7   data required time
                              -1108.3   data arrival time
                                22.5   slack (MET)

Hold at SS, flat hierarchy, func mode
-------------------------------------

::

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         48.1        258        0
  output stream    gclk         53.5        519        0
  lane hops        gclk         15.6       2273        0
  crossing bounds  -      no paths
  resets           gclk         39.6       9402        0
  resets           sclk         39.1         34        0
  scan             gclk          9.6        132        0
  scan             sclk        109.3          2        0
  internal gclk    gclk         15.6      61987        0
  internal sclk    sclk         32.5        359        0

Worst path, scan, worst hold path, head and totals (9.6 ps)::

  Startpoint: scan_in[62] (input port clocked by gclk)
  Endpoint: u_distributor.records[7][10]$_DFFE_PP_
  Path Group: gclk
  Path Type: min
                          0.0    0.0   clock gclk (rise edge)
                               571.9   data arrival time
                          0.0    0.0   clock gclk (rise edge)
                          8.0  554.7   clock uncertainty
                          0.0  554.7   clock reconvergence pessimism
                          7.7  562.3   library hold time
                               562.3   data required time
                               562.3   data required time
                              -571.9   data arrival time
                                 9.6   slack (MET)

Hold at FF, flat hierarchy, func mode
-------------------------------------

::

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         19.2        258        0
  output stream    gclk         22.6        519        0
  lane hops        gclk          9.3       2273        0
  crossing bounds  -      no paths
  resets           gclk         14.5       9402        0
  resets           sclk         13.4         34        0
  scan             gclk         13.1        132        0
  scan             sclk         29.9          2        0
  internal gclk    gclk          8.6      61987        0
  internal sclk    sclk         10.3        359        0

Worst path, internal gclk, worst hold path, head and totals (8.6 ps)::

  Startpoint: u_parser.select1_slot3$_DFF_P_
  Endpoint: u_parser.slot[251]$_DFFE_PP_
  Path Group: gclk
  Path Type: min
                          0.0    0.0   clock gclk (rise edge)
                               292.9   data arrival time
                          0.0    0.0   clock gclk (rise edge)
                          8.0  324.9   clock uncertainty
                        -46.0  278.9   clock reconvergence pessimism
                          5.5  284.3   library hold time
                               284.3   data required time
                               284.3   data required time
                              -292.9   data arrival time
                                 8.6   slack (MET)

Clock-layer reports
-------------------

Head of ``kura_lane_clock_layers.txt``::

  Clock wire above the leaf buffers of kura_lane
  Generated by flow/checks/clock_layers.tcl in OpenROAD.

  database /work/clean12/build/route/kura_lane/6_final.odb
  trunk nets 183 (measured from: wire 183), leaf nets 515

  clock  layer   length_um share_pct
  all    M2           52.8      1.0
  all    M3          104.8      2.0
  all    M4          150.8      2.8
  all    M5         2655.3     50.2
  all    M6         2327.4     44.0
  gclk   M2           52.8      1.0
  gclk   M3          104.8      2.0
  gclk   M4          150.8      2.8
  gclk   M5         2655.3     50.2

Head of ``kura_tes_clock_layers.txt``::

  Clock wire above the leaf buffers of kura_tes
  Generated by flow/checks/clock_layers.tcl in OpenROAD.

  database /work/clean12/build/route/kura_tes/6_final.odb
  trunk nets 274 (measured from: wire 274), leaf nets 378

  clock  layer   length_um share_pct
  all    M2           85.0      1.4
  all    M3          174.8      2.9
  all    M4           72.4      1.2
  all    M5           58.0      1.0
  all    M6         3761.2     63.0
  all    M7         1822.3     30.5
  gclk   M2           68.7      1.4
  gclk   M3          146.7      3.0
  gclk   M4           60.6      1.2
