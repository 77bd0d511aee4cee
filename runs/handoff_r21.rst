Hand-off timing and clock-layer reports of R21
==============================================

``make handoff`` on run R21 wrote the aging timing reports and the clock-layer
reports into ``build/handoff/reports/``. These excerpts are cut from them
unchanged: the derates as the flat SS session applied them, the summary by
interface group of the flat hierarchy in func mode at each corner, the
worst path of each corner shortened to its head and totals, the worst slack
of every report, and the head of each clock-layer report.

Derates as applied
------------------

From ``hierarchy_timing_func_SS.txt``::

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

  hierarchy_timing_func_FF.txt       worst hold slack at FF, func mode: 9.2 ps
  hierarchy_timing_func_SS.txt       worst setup slack at SS, func mode: 21.3 ps
  hierarchy_timing_func_SS.txt       worst hold slack at SS, func mode: 17.7 ps
  hierarchy_timing_shift_FF.txt      worst hold slack at FF, shift mode: 9.7 ps
  hierarchy_timing_shift_SS.txt      worst setup slack at SS, shift mode: 720.0 ps
  hierarchy_timing_shift_SS.txt      worst hold slack at SS, shift mode: 18.6 ps
  kura_lane_timing_func_FF.txt       worst hold slack at FF, func mode: 8.9 ps
  kura_lane_timing_func_SS.txt       worst setup slack at SS, func mode: 33.8 ps
  kura_lane_timing_func_SS.txt       worst hold slack at SS, func mode: 13.8 ps
  kura_lane_timing_shift_FF.txt      worst hold slack at FF, shift mode: 10.9 ps
  kura_lane_timing_shift_SS.txt      worst setup slack at SS, shift mode: 6388.9 ps
  kura_lane_timing_shift_SS.txt      worst hold slack at SS, shift mode: 31.9 ps
  kura_tes_timing_func_FF.txt        worst hold slack at FF, func mode: 9.2 ps
  kura_tes_timing_func_SS.txt        worst setup slack at SS, func mode: 12.0 ps
  kura_tes_timing_func_SS.txt        worst hold slack at SS, func mode: 19.8 ps
  kura_tes_timing_shift_FF.txt       worst hold slack at FF, shift mode: 9.7 ps
  kura_tes_timing_shift_SS.txt       worst setup slack at SS, shift mode: 720.0 ps
  kura_tes_timing_shift_SS.txt       worst hold slack at SS, shift mode: 23.3 ps

Setup at SS, flat hierarchy, func mode
--------------------------------------

::

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         43.8        258        0
  output stream    gclk         21.3        519        0
  lane hops        gclk         31.9       2273        0
  crossing bounds  gclk        720.0          9        0
  crossing bounds  sclk        752.5          8        0
  resets           gclk         42.9       9405        0
  resets           sclk         63.4         35        0
  scan             gclk         31.9        132        0
  scan             sclk         91.8          2        0
  internal gclk    gclk         47.8      61987        0
  internal sclk    sclk         51.1        359        0

Worst path, output stream, worst setup path (head and totals)::

  Startpoint: out_ready (input port clocked by gclk)
  Endpoint: u_output_buffer.out_data[157]$_DFFE_PP_
  Path Group: gclk
  Path Type: max
                          0.0    0.0   clock gclk (rise edge)
                              1438.7   data arrival time
                       1111.0 1111.0   clock gclk (rise edge)
                        -33.0 1487.2   clock uncertainty
                          0.0 1487.2   clock reconvergence pessimism
                        -27.1 1460.1   library setup time
                              1460.1   data required time
                              1460.1   data required time
                              -1438.7   data arrival time
                                21.3   slack (MET)

Hold at SS, flat hierarchy, func mode
-------------------------------------

::

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         52.4        258        0
  output stream    gclk         53.1        519        0
  lane hops        gclk         18.6       2273        0
  crossing bounds  -      no paths
  resets           gclk         39.2       9402        0
  resets           sclk         40.3         34        0
  scan             gclk         17.7        132        0
  scan             sclk        106.3          2        0
  internal gclk    gclk         18.6      61987        0
  internal sclk    sclk         32.1        359        0

Worst path, scan, worst hold path (head and totals)::

  Startpoint: scan_in[62] (input port clocked by gclk)
  Endpoint: u_distributor.fill_credits[37]$_SDFF_PN0_
  Path Group: gclk
  Path Type: min
                          0.0    0.0   clock gclk (rise edge)
                               577.4   data arrival time
                          0.0    0.0   clock gclk (rise edge)
                          8.0  567.5   clock uncertainty
                          0.0  567.5   clock reconvergence pessimism
                         -7.8  559.7   library hold time
                               559.7   data required time
                               559.7   data required time
                              -577.4   data arrival time
                                17.7   slack (MET)

Hold at FF, flat hierarchy, func mode
-------------------------------------

::

  group            clock    worst_ps  endpoints  failing
  input stream     sclk         18.5        258        0
  output stream    gclk         15.3        519        0
  lane hops        gclk         11.0       2273        0
  crossing bounds  -      no paths
  resets           gclk         14.1       9402        0
  resets           sclk         15.0         34        0
  scan             gclk         10.4        132        0
  scan             sclk         28.9          2        0
  internal gclk    gclk          9.2      61987        0
  internal sclk    sclk         10.0        359        0

Worst path, internal gclk, worst hold path (head and totals)::

  Startpoint: u_output_buffer.g_queue_entry[1].beat[209]$_DFF_P_
  Endpoint: u_output_buffer.g_queue_entry[1].beat[201]$_DFF_P_
  Path Group: gclk
  Path Type: min
                          0.0    0.0   clock gclk (rise edge)
                               277.0   data arrival time
                          0.0    0.0   clock gclk (rise edge)
                          8.0  307.9   clock uncertainty
                        -45.5  262.4   clock reconvergence pessimism
                          5.5  267.9   library hold time
                               267.9   data required time
                               267.9   data required time
                              -277.0   data arrival time
                                 9.2   slack (MET)

Clock-layer reports
-------------------

Head of ``kura_lane_clock_layers.txt``::

  Clock wire above the leaf buffers of kura_lane
  Generated by flow/checks/clock_layers.tcl in OpenROAD.
  
  database /work/clean11/build/route/kura_lane/6_final.odb
  trunk nets 183 (measured from: wire 183), leaf nets 515
  
  clock  layer   length_um share_pct
  all    M2           51.0      1.0
  all    M3          109.8      2.1
  all    M4          148.6      2.8
  all    M5         2647.3     50.1
  all    M6         2328.1     44.1
  gclk   M2           51.0      1.0
  gclk   M3          109.8      2.1
  gclk   M4          148.6      2.8
  gclk   M5         2647.3     50.1

Head of ``kura_tes_clock_layers.txt``::

  Clock wire above the leaf buffers of kura_tes
  Generated by flow/checks/clock_layers.tcl in OpenROAD.
  
  database /work/clean11/build/route/kura_tes/6_final.odb
  trunk nets 276 (measured from: wire 276), leaf nets 379
  
  clock  layer   length_um share_pct
  all    M2           78.5      1.3
  all    M3          173.0      2.8
  all    M4           74.8      1.2
  all    M5           51.8      0.8
  all    M6         3823.1     62.4
  all    M7         1926.3     31.4
  gclk   M2           64.6      1.3
  gclk   M3          142.3      2.8
  gclk   M4           58.4      1.1
