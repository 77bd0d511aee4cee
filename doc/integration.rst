Kura-TES integration notes
==========================

Kura-TES is delivered as one hard block, ``kura_tes``, of 702.00 x 140.40 um.
It contains four placed copies of the evaluation lane ``kura_lane``, so you
place ``kura_tes`` alone. The block sits in the channel between the shader
array (north) and the texture cluster (south). Its input stream comes from the
shader cluster's crossbar on ``sclk`` and enters on the west edge. Its output
stream goes to the adjacent primitive setup unit on ``gclk`` and leaves on the
east edge. Clocks, resets and scan enter at the north centre.

The delivered views, netlists and SDCs are those of run R43, one
uninterrupted ``make signoff`` from a clean checkout of commit 64e5014
(lane sign-off SO81, the top's SO83), and its ``make handoff`` (record of
the clean runs R42 and R43). The current flow's finishing stage makes clock
edits that R43 lacks, to hold every clock-path pin to 50 ps (physical design
notes, "Routing and ECO"). The lane's ``gclk`` pin now drives one
``BUFx16f`` beside it, and many tree drivers are larger, so a build of the
current commit differs from R43 in clock insertion delay. No hand-off of it
has been made. Each figure on this page names its run. Figures marked R24 come
from the release run of release 1.1 (commit b2267dd) and figures marked R22
from that of release 1.0 (commit 8359e61). Their floorplan, pins and clock
trees are built by the same scripts, but without release 1.2's SRAM clock
gates, so their clock insertion and hops differ from R43's. The shift-mode
figures under "Clock gates in shift mode" come from runs H2 and H4 on R22's
databases and from R24's hand-off.

Pins
----

Positions are measured from the block's south-west corner, read from R22's
hand-off LEF, whose pins are those of R20 and R21. The abstract obstructs
M1 to M9 over the whole block, so no wire of yours can cross it.

.. list-table:: Signal pins of ``kura_tes`` (R22)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - M4
     - ``in_data`` (149 bits), ``in_valid``
     - y = 2.65 to 138.30
   * - west
     - M6
     - ``in_data`` (107 bits), ``in_ready``
     - y = 2.38 to 138.06
   * - east
     - M4
     - ``out_data[255:0]``, ``out_valid``, ``out_ready``
     - y = 2.60 to 138.30
   * - north
     - M5
     - ``scan_in[66:0]``, ``scan_out[66:0]``
     - x = 331.16 to 370.91
   * - north
     - M5
     - ``sclk``, ``sclk_rst_n``, ``gclk_rst_n``, ``test_mode``, ``scan_en``,
       ``gclk``
     - x = 349.60, 349.98, 352.09, 357.66, 359.96, 360.16

The ``in_data`` bits alternate between M4 and M6 along the west edge, and a
bit whose M6 place falls on a supply strap is on M4. The LEF gives each bit's
place.

The lane's own pins matter only if you time the lane's views. Its spine and
result chain inputs are on M4 on the west edge and each output is on M4 on the
east edge at exactly the height of its input (y = 24.88 to 123.18 um). Its
clock, reset, lane number, credit and scan pins are on M5 on the north edge
(R22, ``kura_lane.lef``).

Clocks
------

``gclk`` (1,111 ps) and ``sclk`` (909 ps) are asynchronous to each other.
Either clock may run at its rated period or slower, in any ratio to the other.
Both must run while either reset is asserted, because every register uses a
synchronous reset. Outside reset, either clock may pause between two cycles
for any time.

The table gives the insertion delay from each clock pin to every register and
SRAM clock pin of both levels. It was measured on R22's final netlists and
parasitics, linked as one design and timed with the top's SDC and the
corner's derates (a probe session on the flat-timing set-up), and it agrees
with R22's ``make hier-clock`` reports. A
sink's arrival is the midpoint of its early and late arrival, and early and
late carry the derates.

.. list-table:: Clock insertion from the pins (R22, flat, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest early
     - Midpoint, min
     - Midpoint, mean
     - Midpoint, max
     - Latest late
   * - ``gclk``
     - SS
     - 30,180
     - 385.2
     - 428.0
     - 466.8
     - 503.1
     - 554.8
   * - ``gclk``
     - FF
     - 30,180
     - 239.1
     - 261.1
     - 284.1
     - 314.3
     - 340.7
   * - ``sclk``
     - SS
     - 309
     - 315.8
     - 354.1
     - 364.8
     - 388.7
     - 428.9
   * - ``sclk``
     - FF
     - 309
     - 194.9
     - 213.1
     - 227.8
     - 236.4
     - 257.7

The spread of the midpoints is the skew across the hierarchy: 75.1 ps at SS
and 53.1 ps at FF on ``gclk``, 34.6 ps and 23.3 ps on ``sclk``, against the
specification's 100 ps.

The port budgets count from the clock at one register of the top, the
reference pin that the hand-off SDC names for each clock and corner: the
register whose clock arrives nearest the mean. Balance your tree so that your
registers on the block's ports are clocked together with those reference
pins. Each hand-off SDC names its pins and their early and late arrivals in
its header.

.. list-table:: Clock at the hand-off SDC's reference pins (R22, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Reference pin
     - Midpoint
   * - ``gclk``
     - SS
     - ``u_output_buffer.g_queue_entry[1].beat[130]$_DFF_P_/CLK``
     - 466.5
   * - ``gclk``
     - FF
     - ``u_distributor.spine_fill_data[117]$_DFFE_PP_/CLK``
     - 285.1
   * - ``sclk``
     - SS
     - ``u_input_fifo.port_data[87]$_DFF_P_/CLK``
     - 364.6
   * - ``sclk``
     - FF
     - ``u_input_fifo.port_data[186]$_DFF_P_/CLK``
     - 227.8

Port budgets
------------

The outside's share of each path is given as an input or output delay from
the reference clock edge. The minimum of 0 ps means that you must hold every
input until that edge, and that the block holds every output until it.

.. list-table:: Budgets of ``kura_tes`` in func mode (``flow/constraints/kura_tes.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Outside, max
     - Outside, min
   * - ``in_valid``, ``in_data``
     - ``sclk``
     - input
     - 455 ps
     - 0 ps
   * - ``in_ready``
     - ``sclk``
     - output
     - 455 ps
     - 0 ps
   * - ``out_valid``, ``out_data``
     - ``gclk``
     - output
     - 444 ps
     - 0 ps
   * - ``out_ready``
     - ``gclk``
     - input
     - 455 ps
     - 0 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[65:0]``
     - ``gclk``
     - input
     - 455 ps
     - 0 ps
   * - ``scan_in[66]``
     - ``sclk``
     - input
     - 455 ps
     - 0 ps
   * - ``scan_out[65:0]``
     - ``gclk``
     - output
     - 444 ps
     - 0 ps
   * - ``scan_out[66]``
     - ``sclk``
     - output
     - 444 ps
     - 0 ps
   * - ``gclk_rst_n``, ``sclk_rst_n``
     - ``gclk``
     - input
     - 455 ps, and at most 909 ps to the synchronizers
     - no hold check

In shift mode every data port takes 3,000 ps on both sides (30% of the
10 ns shift period) with a minimum of 0 ps, and the reset pins are bounded by
the shift period.

The lane's budgets are met inside the block. They split each hop between two
lanes at the lanes' own registers, and you need them only to time a lane's
views alone.

.. list-table:: Budgets of ``kura_lane`` in func mode (``flow/constraints/kura_lane.sdc``)
   :header-rows: 1

   * - Ports
     - Direction
     - Outside, max
     - Outside, min
   * - ``spine_in_*``
     - input
     - 555 ps
     - -15 ps
   * - ``spine_out_*``
     - output
     - 555 ps
     - 0 ps
   * - ``result_in_*``
     - input
     - 455 ps
     - -15 ps
   * - ``result_out_*``
     - output
     - 655 ps
     - 0 ps
   * - ``rst_n``, ``lane_id``, ``scan_en``, ``test_mode``, ``scan_in``
     - input
     - 555 ps
     - 0 ps
   * - ``credit_*``, ``scan_out``
     - output
     - 555 ps
     - 0 ps

The Kura-TES physical design ("Port budgets") derives these figures.

Resets
------

Each reset pin must stay low for at least 16 periods of the slower clock
(17.8 ns at the rated periods), with both clocks running. The pins may be
asserted and released at any time, alone or together. In func mode they reach
only the reset synchronizers, so they have no hold relation to either clock.

After either reset you must restart the sender at a packet boundary, and its
first packet must be a configuration packet. The block drops every beat until
a configuration packet arrives, so a restart with a header would lose that
patch. Patches that were in flight are lost as the Kura-TES interface
description ("Resets") states, and the sender cannot tell which accepted beats
were dropped. Reset or rewind the shader cluster's output stage together with
either Kura-TES reset.

You must also reset the primitive setup unit's input stage with every
``gclk_rst_n`` pulse, and release it before ``out_valid`` can rise, because a
reset can fall between the beats of a point and the output stream carries no
framing from which the receiver could recover. ``out_valid`` stays low during
the reset and for at least three ``gclk`` cycles after ``gclk_rst_n`` rises.

Test
----

The block has full scan in one mode, shift. Every chain holds the flops of
one clock domain only.

.. list-table:: Scan chains (R43, the flow's stitching reports)
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops a chain
   * - 14 in each lane, 56 in all
     - 0 to 55 (lane k owns 14 k to 14 k + 13)
     - ``gclk``
     - 456 to 457, and at the top one stage flop ahead of each
   * - 10 in the top
     - 56 to 65
     - ``gclk``
     - 463 to 464
   * - 1 in the top
     - 66
     - ``sclk``
     - 309

The specification allows at most 500 flops a chain. A lane chain's stage
flop sits beside the scan ports at the north centre and passes the bit on in
both modes, so at the top a lane chain returns its bits one cycle later than
its flop count, and the stage does not invert them; the chains themselves
invert on every flop, since each ``SDFH`` passes its ``QN`` on. The shift
simulation passed through all 67 chains on R43's final netlists (``make
scan-sim``).

Drive ``scan_en`` and ``test_mode`` as follows:

- In func mode, tie both low. The SDC holds them at 0.
- In shift mode, drive both high and run both clocks at 100 MHz.
- ``test_mode`` high bypasses the reset synchronizers, so the reset pins act
  directly, and opens every clock gate, as ``scan_en`` does.

No capture mode is constrained, so at-speed capture was neither timed nor
signed off.

Clock gates in shift mode
-------------------------

In shift mode ``scan_en`` and ``test_mode`` are held at 1, which holds the
test enable (``SE``) of every clock gate at 1, so every gate passes its clock.
The ASAP7 PDK's SEQ Liberty files put the condition ``when : "(ENA) + (!ENA *
SE)";`` on the GCLK timing arc from ``CLK`` of each of their ten ICG cells.
OpenSTA then passes no clock edge through a gate whose ``SE`` is held at 1.
Read with the stock files, 5,319 of the lane's 6,390 registers and 22,949 of
the block's 30,489 have no clock in shift mode, and their paths are left out
without an error (R22's hand-off reports).

You must read the SEQ Liberty as the block was signed off: with that line
removed from the GCLK timing arc of each ICG cell and nothing else changed.
``make handoff`` delivers such copies for LVT, RVT and SLVT at SS, TT and FF
under ``liberty/``. Read them in place of the stock SEQ files in both modes.
They were written by ``flow/scripts/seq_liberty.py``, which removes exactly
ten lines from each file and fails on any other count, so you can write them
from your own copy of the PDK the same way. Func-mode timing does not change
with them. The func reports of all three levels are unchanged apart from the
line that names the files (run H2), and the func SDCs are identical (run H4).

With the copies, each hand-off SDC, the derate script and the hand-off netlist
and SPEF give every register clock pin a clock in both modes (run H4,
``make handoff-clocks``). The SRAM clock pins are counted with the flops, and
the top's four lane clock pins stand for the lanes' views.

.. list-table:: Register clock pins reached by each clock, hand-off SDCs (H4)
   :header-rows: 1

   * - Level
     - Mode
     - Corners
     - Registers
     - ``gclk``
     - ``sclk``
     - No clock
   * - ``kura_lane``
     - func, shift
     - SS, FF
     - 6,390
     - 6,390
     - none
     - 0
   * - ``kura_tes`` on the lane views
     - func, shift
     - SS, FF
     - 4,933
     - 4,624
     - 309
     - 0

The shift-mode SDCs are written from sessions that read the same copies, so
their port delays count from the mean clock arrival over every register. Each
names the same reference pins as the sign-off's shift sessions (SO37, SO39),
and at the top the same pins as in func mode (run H4). R22's own shift SDCs
were written from the stock files and take their reference pins from the
clocked registers only. Use the shift SDCs of a hand-off that holds
``liberty/``.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are 65 vertical M9
straps of each net, 1.6 um wide at a pitch of 10.8 um, from y = 1.07 to
139.33 um (R22, ``kura_tes.lef``).

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - ``kura_lane``
     - M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um over the whole
       lane, banks included
     - M6, 23 straps of each net
   * - ``kura_tes``
     - M1 and M2 rails and M5 and M6 straps over its own rows, M7 straps at
       5.4 um, M8 and M9 straps at 10.8 um over the whole die, and M5 straps
       over each SRAM
     - M9

Over each lane the top's M7 straps drop onto the lane's M6 pins. The two
levels share the specification's 2.5% of static drop per rail, and their drops
add, so a lane cell sees the top's drop at the lane's pins plus the lane's own.
Your grid's drop ahead of the M9 pins is not in these figures.

.. list-table:: Power and static drop on the sustained workload
   :header-rows: 1

   * - Level
     - Power
     - Static IR drop
     - Share of the 2.5%
     - Run
   * - ``kura_lane``
     - 19.68 mW a lane
     - 0.54%
     - 1.5%
     - SO81 (R43)
   * - ``kura_tes`` with its four lanes
     - 100.82 mW
     - 0.74%
     - 1.0%
     - SO83 (R43)

Power and drop take the SRAMs' share from the specification's per-macro
figures at full clock, not from a model, so both are estimates. Every SRAM
clock is gated by the macro's own access since release 1.2, and the kit's
views charge a macro clock pin on every edge that reaches it, so the power
above follows the workload's access rates; the specification's per-macro
figures come on top at full clock.

Views and corners
-----------------

``make handoff`` writes the views of both levels under ``build/handoff/``.

.. list-table:: Delivered views
   :header-rows: 1

   * - View
     - Corners or modes
     - Files under ``build/handoff/``
   * - GDS
     -
     - ``kura_tes/kura_tes.gds``, ``kura_lane/kura_lane.gds``
   * - abstract LEF
     -
     - ``<level>/<level>.lef``
   * - Liberty timing views
     - SS, TT, FF
     - ``<level>/<level>_<corner>.lib``
   * - netlist and SPEF
     -
     - ``<level>/<level>.v``, ``<level>/<level>.spef``
   * - SDC
     - func and shift, at SS and FF
     - ``<level>/<level>_<mode>.sdc`` (SS) and ``<level>_<mode>_FF.sdc``
   * - derate and limit scripts
     - SS, TT, FF
     - ``constraints/derate.tcl``, ``constraints/limits.tcl``
   * - aging timing reports
     - func and shift; setup at SS, hold at SS and FF
     - ``reports/<level>_timing_<mode>_<corner>.txt`` for the lane, the top
       on the lane views, and the flat hierarchy
   * - clock-layer reports
     -
     - ``reports/<level>_clock_layers.txt``
   * - SEQ Liberty for both modes
     - SS, TT, FF
     - ``liberty/asap7sc7p5t_SEQ_<Vt>_<corner>_nldm_220123.lib``

Each SDC by mode is self-contained: its port delays are resolved to numbers
for its corner on the routed database, and it names no script. It was read
back on the hand-off netlist and SPEF with no warning, and its worst slacks
equal the level's own SDC's to 0.0005 ps (R22). The derates stay in
``derate.tcl``. Each level also ships ``<level>.sdc``, the flow's own
constraints as written at the finishing stage, whose port budgets are not
resolved; use the SDC by mode instead.

The SRAM macros have typical views only, and they serve every corner under an
extra 10% margin. Every setup or hold figure of a path that starts or ends at
an SRAM, at SS or FF, and every SRAM path in the Liberty views, is therefore
an estimate. So are the power and IR drop figures above. The worst paths of
the whole block quoted below start and end at flops or ports.

Aging derates
-------------

The block is timed for the long-life mission profile with these derates on
top of the kit's corners: 5% OCV on every cell and net, a late derate of 1.07
on all cells at SS, and 1.04 on clock cells at FF, which lands on the capture
clock of every hold check. The SRAM views take 10% more both ways. The
factors multiply, and the table gives each product as applied.

.. list-table:: Derates by corner (``flow/constraints/derate.tcl``)
   :header-rows: 1

   * - Delays
     - Early
     - Late at SS
     - Late at TT
     - Late at FF
   * - nets
     - 0.95
     - 1.05
     - 1.05
     - 1.05
   * - cells, data
     - 0.95
     - 1.05 x 1.07 = 1.1235
     - 1.05
     - 1.05
   * - cells, clock
     - 0.95
     - 1.05 x 1.07 = 1.1235
     - 1.05
     - 1.05 x 1.04 = 1.092
   * - SRAMs
     - 0.95 x 0.90 = 0.855
     - 1.05 x 1.10 x 1.07 = 1.236
     - 1.05 x 1.10 = 1.155
     - 1.155

To apply them in a chip-level timing run:

1. Set ``SIGNOFF_CORNER`` to ``SS``, ``TT`` or ``FF``, in the environment or
   as a global Tcl variable, which wins over the environment. SS is the
   default.
2. Read the libraries of that corner and the block's Liberty view of the same
   corner.
3. Source ``flow/constraints/derate.tcl`` after your constraints.

The script sets global derates, and its own derates on the SRAM library cells
(``fakeram*`` and ``fakeregfile*``). OpenSTA lets a library cell's derate
replace the global one, so every figure in the script is the full product.
Note that the global derates reach every cell of your run. If your own cells
take other figures, set the block's figures on its library cell instead.

Each output of a Liberty view has two clock-to-output arcs from the same clock
pin. The first gives the delay of the latest path to the output, as
``write_timing_model`` writes it. The second, labelled ``sdf_cond : "early"``
and with no ``when`` condition, is the first one's table less the spread
between the latest and earliest arrival at the output, measured in the same
session for each output edge. Your setup analysis takes the later arc and your
hold analysis the earlier one, so you read the files as they are, one for
each corner. The label is there because OpenSTA folds a second unconditional
arc between the same two pins into the first. The shift is exact where one
cell drives the output, and the views stage stops on any output with another
driver. Every output of both levels has one.

The Liberty views are written without input drivers, so that you time the
nets into their pins yourself. Their setup and hold arcs carry the level's
own derates of the corner. ``write_timing_model`` ignores derates, so the
views stage adds each input's change in requirement under the derates to
its check arcs. Their delay arcs carry none, and your run's derates apply to
them as to any cell, so no derate counts twice. The lane's views are written
with the clock port driven at the slew that the top's lane pin buffers give
(19 ps at SS, 14 ps at TT, 12 ps at FF). The top's are written with its clock
ports driven at the slew that the SDC's ``BUFx4`` driver gives them: ``gclk``
29, 19 and 14 ps and ``sclk`` 21, 14 and 11 ps at SS, TT and FF. Their
clock-to-output arcs hold for that slew, so drive the block's clock pins at
it or faster, or time the outputs flat.

Each view's clock-to-output arcs carry a guard a corner, so that no view reads
kinder than flat timing: the lanes' early arcs lie 3 ps earlier and their late
arcs 6 ps later at FF, and the top's late arcs lie 8 ps later at SS, 6 ps at TT and
15 ps at FF. At FF the clock cells' capture-aging derate (1.04) lengthens the
tree inside every arc, which a view, derated as data, does not follow.

How the lanes were signed off
-----------------------------

The lane was signed off alone against its own budgets (SO81, SIGNOFF PASS).
The top's sign-off (SO83) times the four lanes by their Liberty views, with
the lane's derates in their check arcs and an early, guarded arc on every
output. Views in this form were first measured against flat timing on R22's
databases (runs V1 to V5), where R22's views, with one clock-to-output arc,
had read hold up to 16.1 ps better than flat at SS and 8.2 ps at FF. In R43
the views read hold at every lane input below flat timing, by 6.2 to 14.9 ps
at SS and 3.6 to 6.2 ps at FF. The top's hold ECO repairs the lanes' inputs
against 13 ps of hold uncertainty on their clock pins, which is the SDC's
8 ps, the largest excess measured on R22 (2.9 ps at SS, on a scan input
driven from the top) rounded up to 3 ps, and 2 ps for its change from one
build to the next. ``make lane-inputs`` holds the excess to the 5 ps above
the SDC's uncertainty. Flat timing is the judge of the paths between the top
and the lanes: both levels' final netlists and parasitics, linked as one
design, with the top's SDC and the derates of the corner
(``make flat-timing``, ``flow/checks/flat_timing.tcl``).

.. list-table:: Hops between the levels, flat timing (R43, worst slack in ps)
   :header-rows: 1

   * - Hop
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - top into the lanes
     - +115.7
     - +105.3
     - +40.2
   * - lane into the next lane
     - +160.7
     - +159.1
     - +76.7
   * - lanes into the top
     - +191.1
     - +34.7
     - +26.9
   * - whole block, ports included
     - +12.1
     - +16.2
     - +5.5

With the early arcs the top's hold repair sees the lanes' earliest outputs.
The hold from the lanes into the top stands at +34.7 ps at SS and +26.9 ps
at FF in R43, from lane 0 into the top. The top's paths into the lanes start
at the top's registers, the lane chains' scan inputs at their stage flops.
The lanes' clock pins lie within 1.4 ps of each other at SS and 1.0 ps at
FF (R43, limit 10 ps). The whole block meets setup by 12.1 ps at SS in flat
timing, on the scan input of ``u_output_buffer.g_flag_group[6].high_flags[8]``
behind its repeater chain (func mode). Flat timing counts the port budgets
from the mean arrival over every register, the lanes' included, which lies
later than the top's own reference (19.0 ps at SS in R36), so the top's
layout stages keep a margin of 25 ps on the gclk inputs (Kura-TES physical
design, "Port budgets"). Its hold at FF, +5.5 ps, is inside lane 0's result
unit.

``make view-outputs`` compares every output group's earliest and latest
clock-to-output on the views with flat timing, at SS and FF. On the views it
links the top's netlist with the lane views, and a wrapper around the
``kura_tes`` view with the top's clocks, loads and derates. Flat, it reads the
lane's outputs at their driver cells and the lane clock at the first cells on
its pin's net, and the top's outputs at its ports. The table gives the largest
excess of each group over the four lanes, that is how much later the view's
earliest output is than flat (hold) and how much earlier its latest output is
(setup). A negative figure is pessimistic. V1 and V2 are the views before the
clock port slew and the guards, so the check failed there.

.. list-table:: Views against flat timing, clock to output (R22's databases, ps)
   :header-rows: 1

   * - Level
     - Outputs
     - Hold, SS, one arc (V1)
     - Hold, SS, two arcs (V2)
     - Hold, FF, one arc (V1)
     - Hold, FF, two arcs (V2)
     - Setup, SS (V1, V2)
   * - ``kura_lane``
     - ``spine_out_*``
     - 19.3
     - 2.3
     - 11.1
     - 2.0
     - -5.4
   * - ``kura_lane``
     - ``result_out_*``
     - 19.4
     - 2.2
     - 11.5
     - 1.7
     - -3.8
   * - ``kura_lane``
     - ``credit_*``
     - 18.5
     - 2.2
     - 10.8
     - 2.0
     - -4.6
   * - ``kura_lane``
     - ``scan_out*``
     - 21.5
     - 1.9
     - 12.7
     - 1.9
     - -4.2
   * - ``kura_tes``
     - ``out_*``
     - 10.5
     - -15.1
     - 6.7
     - -7.0
     - 14.9
   * - ``kura_tes``
     - ``in_ready``
     - 13.2
     - -10.1
     - 7.0
     - -5.1
     - 10.5
   * - ``kura_tes``
     - ``scan_out[65:0]``
     - 4.8
     - -15.2
     - 2.3
     - -7.2
     - 11.2
   * - ``kura_tes``
     - ``scan_out[66]``
     - 4.7
     - -10.0
     - 1.8
     - -4.9
     - 12.7

V2 left two differences. The lane's outputs read about 2 ps kinder for hold
than flat timing, partly from the short wires that flat timing leaves out
inside the lane, and the ``kura_tes`` view read setup 10.5 to 14.9 ps kinder
at SS, since it was written with ideal clock ports. With the top's clock ports
driven at the ``BUFx4`` slew and the guards above (V5), every group reads no
kinder than flat at SS and FF: the largest excess left is -0.5 ps (lane hold,
SS), -0.8 ps (lane hold, FF), -0.5 ps (lane setup, FF) and -0.9 ps (top
setup, SS), and ``make view-outputs`` passes. On R24's views it passed too,
the largest excess 0.0 ps on the top's ``out_*`` setup at SS, and on R32's
it passed at the edge of its 0.5 ps tolerance. On R39's views it failed: the
``kura_tes`` view's latest ``out_*`` output at SS read 1.2 ps earlier than
flat timing. The top's late guard at SS is 8 ps since then, 2 ps more, and on
the delivered views of R43 the check passes: that group reads 2.2 ps later on
the view than flat, and the largest excess left is 0.1 ps (lane spine hold at
SS).
