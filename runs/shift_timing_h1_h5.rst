Shift-mode timing of every register (H1 to H5)
==============================================

R22's hand-off timing reports in shift mode left most registers without a
clock, while each report still ended COMPLETE. From
``kura_lane_timing_shift_SS.txt`` of R22::

  registers with no clock arrival: 5319 of 6390 clock pins (for example g_fma[0].u_fma.add_delay[0]$_SDFF_PN0_/CLK), so their paths are not timed in shift mode
  kura_lane shift SS COMPLETE

The top's shift reports gave 1,673 of 4,933 and the flat hierarchy's 22,949
of 30,489. The sign-off command's own shift sessions on the same databases
clock every register. Runs H1 to H5 used R22's routed databases, lane views
and hand-off netlists and SPEF as read-only inputs and wrote into a build
folder of their own.

Cause
-----

The sign-off sessions read run-time copies of the PDK's SEQ Liberty files
(LVT, RVT and SLVT at SS, TT and FF). Each copy differs from the stock file in
ten lines, the condition on the GCLK timing arc from ``CLK`` of the ten ICG
cells, which is blanked::

  10452c10452
  <         when : "(ENA) + (!ENA * SE)";
  ---
  >

The project's sessions read the stock files. With the condition in place and
``SE`` held at 1 by the shift-mode case analysis, OpenSTA passes no clock edge
through the gate. Probe H1 linked R22's lane netlist with the lane's SDC at
FF, without parasitics, and counted register clock pins without an arrival:

.. list-table:: Probe H1, lane register clock pins without a clock at FF
   :header-rows: 1

   * - SEQ files
     - func
     - shift
   * - stock
     - 0 of 6,390
     - 5,319 of 6,390
   * - sign-off's copies
     - 0 of 6,390
     - 0 of 6,390

Fix
---

``make seq-liberty`` writes the nine copies into the build folder with
``flow/scripts/seq_liberty.py``. The script drops the condition only inside a
``pin (GCLK)`` timing group and fails unless it drops exactly ten lines a
file. Apart from blank lines, its nine copies equal the sign-off's copies
line for line (H2). ``flow/scripts/seq_liberty.tcl`` swaps the stock SEQ
files for the copies, and fails if a copy is missing.

.. list-table:: Own sessions that load the SEQ files
   :header-rows: 1

   * - Session
     - SEQ files
     - Reason
   * - aging timing reports, lane and top alone (``timing_report.tcl``)
     - copies, required
     - they time shift mode
   * - aging timing report of the hierarchy, flat timing, hierarchy clock
       (``flat_design.tcl`` with ``SEQ_LIBERTY_DIR``)
     - copies
     - the report times shift mode, and the clock check measures every
       sink as sign-off does. The two checks time func mode only, where
       the copies change nothing, and they stay on the same files as the
       report.
   * - hand-off SDC writer and read-back (``mode_sdc.tcl``,
       ``handoff_sdc.tcl``)
     - copies, required
     - the shift SDC's port delays count from the mean arrival over the
       clocked registers
   * - hand-off clock sinks (``handoff_clocks.tcl``)
     - the copies in the hand-off
     - it checks what you receive
   * - lane inputs, views against flat (``lane_inputs.tcl``)
     - stock
     - func mode only, and the views are written from the stock files, so
       both sides of the comparison read the same cells
   * - clock layers (``clock_layers.tcl``)
     - none
     - it reads no Liberty

A timing report now fails when any register of its level has no clock
arrival, in either mode. ``make handoff-clocks`` counts the clocks at every
register clock pin on the hand-off netlist and SPEF with each hand-off SDC
and the derate script, reading the copies that ``make handoff`` puts under
``build/handoff/liberty/``.

Reports before and after
------------------------

"Before" is R22's hand-off, "after" is run H2: the twelve reports again on
R22's databases with the copies, lane and top at four sessions at a time
(1 min) and the hierarchy one at a time (3 to 5 min each).

.. list-table:: Hand-off timing reports, R22 against H2 (ps)
   :header-rows: 1

   * - Report
     - No clock, R22
     - No clock, H2
     - Setup SS, R22
     - Setup SS, H2
     - Hold SS, R22
     - Hold SS, H2
     - Hold FF, R22
     - Hold FF, H2
   * - ``kura_lane`` shift
     - 5,319 of 6,390
     - 0
     - +6398.8
     - +6383.3
     - +31.9
     - +23.6
     - +10.9
     - +7.7
   * - ``kura_tes`` shift
     - 1,673 of 4,933
     - 0
     - +719.2
     - +719.2
     - +16.4
     - +17.1
     - +8.6
     - +8.6
   * - hierarchy shift
     - 22,949 of 30,489
     - 0
     - +719.2
     - +719.2
     - +15.3
     - +9.6
     - +8.6
     - +8.6
   * - ``kura_lane`` func
     - 0 of 6,390
     - 0
     - +37.7
     - +37.7
     - +23.6
     - +23.6
     - +7.7
     - +7.7
   * - ``kura_tes`` func
     - 0 of 4,933
     - 0
     - +33.2
     - +33.2
     - +17.1
     - +17.1
     - +8.6
     - +8.6
   * - hierarchy func
     - 0 of 30,489
     - 0
     - +22.5
     - +22.5
     - +9.6
     - +9.6
     - +8.6
     - +8.6

Every H2 report ends COMPLETE. The six func reports equal R22's line for line
apart from the new line that names the SEQ files, the input paths, and in
``kura_tes_timing_func_FF.txt`` the order of two SRAM derate lines that
``write_sdc`` lists. In shift mode the newly clocked registers bring in
their paths. In the flat hierarchy at SS the hold endpoints of ``internal
gclk`` grow from 15,986 to 61,975 and those of ``scan gclk`` from 53 to 132,
and the worst shift hold at SS, +9.6 ps, is the func figure on the same scan
input. The top alone reads 0.7 ps more shift hold at SS on its scan inputs,
now equal to func mode, since its port budgets count from the mean clock
arrival over every register.

Hand-off SDCs
-------------

Run H4 wrote the eight hand-off SDCs again on R22's routed databases with
the copies. The four func SDCs are byte-identical to R22's. The four shift
SDCs change every resolved port delay, because each takes a new reference
pin, now the sign-off's shift reference of the same level and corner:

.. list-table:: Reference pins of the shift SDCs
   :header-rows: 1

   * - SDC
     - R22
     - H4 and sign-off (SO37, SO39)
   * - ``kura_lane_shift.sdc``
     - ``u_result.result_out_data[103]$_DFF_P_/CLK``
     - ``u_weights.g_mul[1].u_mul.exponent_2[0]$_DFF_P_/CLK``
   * - ``kura_lane_shift_FF.sdc``
     - ``u_result.result_out_data[69]$_DFF_P_/CLK``
     - ``u_weights.weight_set[311]$_DFFE_PP_/CLK``
   * - ``kura_tes_shift.sdc``, gclk
     - ``u_distributor.spine_cmd[81]$_DFFE_PP_/CLK``
     - ``u_output_buffer.g_queue_entry[1].beat[130]$_DFF_P_/CLK``
   * - ``kura_tes_shift.sdc``, sclk
     - ``u_input_fifo.open_history[4]$_DFF_P_/CLK``
     - ``u_input_fifo.port_data[87]$_DFF_P_/CLK``
   * - ``kura_tes_shift_FF.sdc``, gclk
     - ``u_distributor.spine_fill_data[157]$_DFFE_PP_/CLK``
     - ``u_distributor.spine_fill_data[117]$_DFFE_PP_/CLK``
   * - ``kura_tes_shift_FF.sdc``, sclk
     - ``u_input_fifo.g_read_sync[3].u_sync.meta$_SDFF_PN0_/CLK``
     - ``u_input_fifo.port_data[186]$_DFF_P_/CLK``

The new lane reference at SS has a midpoint of 354.91 ps, where sign-off's
``reference`` row gives 0.354909 ns. All eight SDCs read back with PASS on
R22's hand-off netlists and SPEF, within 0.0005 ps of the levels' own SDCs.

Clock sinks of the hand-off
---------------------------

Run H4 then ran ``make handoff-clocks``: a new session for each level, mode
and corner on the hand-off netlist and SPEF, with the hand-off SDC, the
derate script and the hand-off's SEQ copies. Sign-off's figures come from
the ``register`` and ``sink`` rows of its shift sessions of R22 (SO37,
SO39), whose sink rows leave out SRAM and lane clock pins.

.. list-table:: Register clock pins reached by each clock
   :header-rows: 1

   * - Level
     - Session
     - Registers
     - ``gclk``
     - ``sclk``
     - No clock
   * - ``kura_lane``
     - H4, func and shift, SS and FF
     - 6,390
     - 6,390
     - none
     - 0
   * - ``kura_lane``
     - sign-off, func and shift, SS and FF
     - 6,390, all clocked
     - 6,386 and 4 SRAMs
     - none
     - 0
   * - ``kura_tes``
     - H4, func and shift, SS and FF
     - 4,933
     - 4,624
     - 309
     - 0
   * - ``kura_tes``
     - sign-off, func and shift, SS and FF
     - 4,933, all clocked
     - 4,613 and 7 SRAMs and 4 lanes
     - 309
     - 0

Clock across the hierarchy
--------------------------

Run H5 ran ``make hier-clock`` on R22's databases with the copies. It times
func mode, and its two reports equal R22's apart from the line that names
the SEQ files and the run time: ``gclk`` skew 75.1 ps at SS and 53.1 ps at FF
over 30,180 sinks, ``sclk`` 34.6 ps and 23.3 ps over 309, PASS at both
corners.

Checks on bad inputs (H3)
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make seq-liberty`` (``seq_liberty.py``)
     - the stock RVT SS file with the first of its ten conditions deleted,
       and the sign-off's RVT SS copy
     - ``seq_liberty: FAIL, ... has 9 GCLK arc conditions, not 10`` and
       ``... has 0 GCLK arc conditions, not 10``; exit 1, no copy written
   * - ``make handoff-reports`` (``timing_report.tcl``)
     - ``SEQ_LIBERTY_DIR`` holding unaltered copies of the stock files,
       lane in shift mode at SS
     - ``registers with no clock arrival: 5319 of 6390``, ``failed: 5319
       registers with no clock arrival in shift mode``, ``FAIL``; report
       kept as ``.failed``; exit 2. Its slacks repeat R22's (+6398.8 and
       +31.9 ps).
   * - ``make handoff-clocks`` (``handoff_clocks.tcl``)
     - R22's ``kura_lane_shift.sdc`` with the stock SEQ files
     - ``gclk 1071``, ``none 5319``, ``failed: 5319 of 6390 registers have
       no clock``, ``FAIL``; exit 2. With the copies the same SDC passes
       with 6,390.

Not covered
-----------

These runs left R22's hand-off folder unchanged. The release run R24 ran
every target above on its own databases, with no register left without a
clock (record of the release run R24). ``make flat-timing`` was not run with
the copies in these runs. It times func
mode, where the reports above show no change. The lane's views are written
from the stock files by the views stage, which was left as it is. The top
takes each view's clock pin as one register, so this changes no count at the
top, but a view written in shift mode would miss the gated paths. The views
are written in func mode only.
