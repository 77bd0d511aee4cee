Kura-TES physical design
========================

Kura-TES is laid out in two levels on ASAP7. The lane (``kura_lane``) is
hardened once and placed four times in a row at the top (``kura_tes``), which
adds the input FIFO, the front end, the distributor and the output buffer in
two caps at the ends of the die and in a strip along its north edge. This page
derives the sizes and margins of that floorplan and tells you how to run the
flow through placement.

Running the flow
----------------

The flow runs the stock ORFS makefile for synthesis and the project's own Tcl
stages after it. Every stage writes its database into ``build/<design>/``, so
you can restart from any of them.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Writes
   * - ``make lane-synth``
     - Yosys through slang, at the slow corner
     - ``build/kura_lane/1_synth.odb``, ``1_2_yosys.v``
   * - ``make lane-floorplan``
     - scan flop swap, outline, banks, pins, rows, tracks and taps
     - ``2_floorplan.odb``, ``reports/outline.txt``
   * - ``make lane-pdn``
     - power grid
     - ``3_pdn.odb``
   * - ``make lane-place``
     - tie cells, timing-driven global placement, port buffers, repair and
       detailed placement
     - ``4_place.odb``, ``reports/4_place_timing.txt``
   * - ``make lane-cts``
     - scan stitching by location, the clock tree, repair at both corners
     - ``build/route/kura_lane/4_cts.odb``, ``reports/4_cts_*.txt``
   * - ``make lane-grt``, ``make lane-route``
     - global route with repair, then detailed route and antenna repair
     - ``5_1_grt.odb``, ``5_2_route.odb``
   * - ``make lane-eco``
     - up to three ECO rounds on extracted wires, each only where a limit
       is broken
     - ``5_3_eco.odb`` to ``5_5_eco.odb``
   * - ``make lane-final``
     - fill, extraction, final timing, DEF, netlist, SPEF, SDC and GDS
     - ``6_final.*``
   * - ``make lane-views``
     - abstract LEF and one Liberty view for each corner (SS, TT, FF), from
       the routed lane, one corner a session
     - ``build/kura_lane/views/``
   * - ``make top-synth`` to ``make top-final``
     - the same stages for the top, with the lanes as hardened blocks
     - ``build/kura_tes/``, ``build/route/kura_tes/``
   * - ``make signoff``
     - both levels to GDS, ``signoff run`` on the lane beside the top's build
       and then on the top, and the project's own checks; ``signoff-summary``
       lists each verdict
     - ``build/signoff/``, ``build/status/``, ``runs/signoff.csv``
   * - ``make handoff``
     - GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of
       each level
     - ``build/handoff/``
   * - ``make pictures``
     - the layout pictures of the routed levels, with standard cells coloured
       by unit, macros as blocks and signal wires by layer, and for the lane a
       magnified window that shows the rows (``PICTURE_HOME`` sets the folder)
     - ``runs/kura_lane_route.png``, ``runs/kura_tes_route.png``
   * - ``make lane-sizes``
     - synthesis of the lane at one, two and three multiply-add units
     - ``build/kura_lane/fma1`` to ``fma3`` and a table of cells and area
   * - ``make flow-check``, ``make floorplan-check``
     - the checks below, on the lane or, with ``CHECK_DESIGN=kura_tes``, on
       the top
     - logs under ``build/<design>/logs/``

Placement runs with eight threads and the later stages with
``STAGE_THREADS`` (eight unless given; four up to run R8). Runs at other
thread counts differ. At one count, the cell mirroring of the placement and
tree stages runs in a session of its own, so that a clean build can repeat to
the bit. ``optimize_mirroring`` breaks ties by the order of its
objects in memory, which after a stage's threaded repair changes from run to
run, and up to release 1.0 the lanes of clean builds parted there (R10 and
R11, R12 and R13, R21 and R22: 279,479.0 against 279,479.3 um of wire after
the tree stage). The record of probes Q15 to Q18 and run R23 gives the evidence.

``LANE_VIEWS_FROM=place`` writes early
lane views from the placed lane, so that the top can be placed without
routing the lane, as CI does. A stage reads the SDC of its level, so
the timing it reports carries the mode, the derates and the uncertainty of
sign-off at the slow corner.

Synthesis
---------

Synthesis reads the SystemVerilog through slang, maps at the slow corner with
LVT, RVT and SLVT cells (LVT first, so flops and clock buffers are LVT) and
uses no adder map. ``DFFHQx4`` is barred on the make command line, so every
flop maps to a ``DFFHQN`` cell, which has a scan twin (``SDFH``). The SRAM
macros and, at the top, the lanes are black boxes read from their Liberty
views. The behavioural models in ``rtl/macros/`` only give slang the ports.

The lane's size was measured at each count of multiply-add units
(``make -j3 lane-sizes``, a Yosys parameter override of ``NUM_FMA``). Cells
and area leave out the four banks and are counted before the scan swap.

.. list-table::
   :header-rows: 1

   * - NUM_FMA
     - Cells
     - Cell area (um2)
     - Flops
   * - 1
     - 41,023
     - 5,414.0
     - 6,317
   * - 2
     - 49,290
     - 6,408.9
     - 7,011
   * - 3
     - 59,588
     - 7,630.6
     - 8,010

Every count is well above the planned 27,000 cells, so the package's setting
of one unit is the one nearest the plan. The lane below is built at that
setting.

Lane outline
------------

The outline is sized from the synthesized netlist after the scan swap, so the
scan flops' extra area is in it. The core must hold the cells, the taps, the
four banks and the hold padding of the banks at 54% utilization. Every SRAM
input needs about 50 ps of hold at every corner, which takes about five
buffers, so 5 x 74 inputs x 4 banks of ``BUFx2`` are counted in. The height
is chosen so that four lanes, three channels and two caps give a die of
exactly 5:1, and both sizes are kept on a grid that lets every copy of the
lane keep the site, row and track grids of the top (0.432 um across, 2.16 um
up).

.. list-table:: Lane outline (run P3, ``make lane-floorplan``, ``reports/outline.txt``)
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after the scan swap
     - 5,904.6 um2
   * - hold padding, 1,480 buffers
     - 107.9 um2
   * - four banks
     - 2,808.96 um2
   * - taps and end caps
     - 2,857 cells
   * - core
     - 133.920 x 123.120 um
   * - lane, with a margin of 0.864 um across and 1.08 um up
     - 135.648 x 125.280 um
   * - utilization at the floorplan
     - 54.0%

The banks stand in two columns of two on the south edge of the core, with a
gather column of 21.6 um between them. The west column is mirrored, so the pin
edges of all four banks face the gather column, where the operand multiplexer
and the hold buffers sit. Bank k holds component k. Rows are cut 2 um across
and 2.16 um up around every bank.

The spine and result chain inputs are placed on the west edge in the order
they are declared, highest bit first, on M4. Each output is placed on the east
edge at exactly the height of its input, so the top joins lane k to lane k + 1
with straight wires across the channel. The clock enters at the centre of the
north edge, and the reset, lane number, scan and credit pins take the rest of
that edge.

The lane grid has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um over
the whole lane, banks included, and its supply pins on M6. The banks' M4
supply pins connect to the M5 straps.

Die
---

The die follows from the lanes. With lanes of width W and height H, the die is
H + 12.96 + 2.16 um tall, where 12.96 um is the north strip and 2.16 um the
south margin, and 5 times as wide. The lanes and their three channels of
10.8 um (the limit is 12 um) take 4 W + 32.4 um of that width, and the two
caps share the rest equally. The lane's height is chosen for caps of 60.48 um,
so the caps come out a few micrometres wider, because the lane's height moves
in steps of 2.16 um.

.. list-table:: Die (run P4, ``make top-floorplan``, ``build/kura_tes/reports/outline.txt``)
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - die
     - 702.00 x 140.40 um
     - 5:1
   * - west cap
     - 63.50 um
     - input pins on the west edge below and above the FIFO block, FIFO
       macros as two mirrored
       columns of two around a 5.04 um pin channel (21.76 x 64.7 um, rows
       4.32 um apart), 4.32 um above the header queue macro, which sits in the
       south-east corner with its pins facing the cap's logic
   * - lanes
     - 4 x 135.648 um, channels of 10.8 um
     - all R0, 2.16 um above the south edge of the die
   * - east cap
     - 63.50 um
     - the two output macros side by side, mirrored about a 10.8 um logic
       channel, and the output pins
   * - north strip
     - 12.96 um, full length
     - clock roots, reset synchronizers, scan ports and credit returns; no
       macro enters it

The header queue sits beside the FIFO block, not below it, and the FIFO block
starts two halos (4.32 um) above the queue's top edge, with its two rows as far
apart. The two then fit under the north strip for any lane at least 112 um
tall, and the queue's pins face the logic below the FIFO block. Where the
block abutted the queue's corner, the top's global route overflowed there (119
overflows in a trial after run R2). The 257 input pins take the west edge
below and above the FIFO block, alternately on M4 and M6 (an M6 position on a
supply strap goes to M4). Packed below the block on M4 alone they overflowed
7,028 times (run R2); spread beside the block too, their registers still
gathered below it and the input paths missed setup by up to 143.6 ps after
routing (run R4). Below and above it, they met setup and hold after global
route (run T1). Clocks, resets and
scan pins sit within 20 um of the die's centre on the north edge, above the
middle channel.

The top grid has rails and M5 and M6 straps over its own rows, M7 straps at a
pitch of 5.4 um and M8 and M9 straps of 1.6 um at 10.8 um over the whole die,
and its supply pins on M9. Over a lane the M7 straps drop onto the lane's M6
pins. Over each SRAM a grid of its own adds M5 straps of 0.216 um every
1.08 um, tied down to the SRAM's M4 supply rails and up to the M6 straps.
Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of
0.114 um, which ASAP7's via spacing rules need. With M7 at 10.8 um, M8 and M9
at 21.6 um and no SRAM grid (run R5), sign-off read 3.0% of static drop at
the FIFO register files, whose 9 mA each ran up one 0.12 um M5 strap of the
top grid, and 1.1% at the lanes' centres, against 1% at the top.

The grid's M5 straps stop at the 2.16 um halo that it keeps around each
macro, so a rail on the halo's edge gets no via from them. Over a lane that
rail, the VSS rail at y = 129.6 um, is fed only from the channels, 146 um
apart: in R30 two clock buffers and a dozen repeaters stood on it over lanes
1 to 3, and sign-off read 2.87% of static drop at one of them (SO47), where
R24, with other cells there, read 0.74% on the whole die. The tap cells and
rows now keep a halo of 2.43 um in y, one row more than the grid's, so no
cell stands on such a rail. The north strip is 12% full in R30, so the row
costs no placement room that the strip needs. On run X4 sign-off read 0.31%
(SO49, a partial run whose power figure left the lanes out), at the input
FIFO's clock buffers in the west cap, and in the release run R32 0.43% on
VSS and 0.36% on VDD, at lane 2's and lane 0's pins (SO52).

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), as sign-off measures them. The top's budgets are the
specification's: 455 ps input delay on ``in_*`` against ``sclk``, 444 ps
output delay on ``out_*`` against ``gclk``, and 455 ps on ``in_ready`` and
``out_ready``, the stricter of the two readings.

The lane's ports join lane k to lane k + 1 register to register, so each side
of a spine hop gets half of the period: 555 ps input delay on ``spine_in_*``
and 555 ps output delay on ``spine_out_*``. That leaves each lane 523 ps after
the 33 ps of uncertainty for its wire between the port and its register. The
result hop is split 455 ps to 655 ps instead: ``result_in_valid`` selects all
138 bits of the result register's multiplexer, so its fanout tree crosses the
lane, while ``result_out_*`` leave registers at the east edge. With 555 ps on
both sides, sign-off read -13.5 ps on that select (run R3). The hop is held on hold, not
setup. The earliest input delay is -15 ps: a neighbour's register launches 27
ps after its clock at FF, its clock may arrive up to 30 ps before the mean (the
window that sign-off allows port registers on ASAP7) and the top spreads the
four lanes' clock pins by 10 ps. The lane's sign-off configuration holds the
same entries.

Flat timing measures the same budgets from the mean arrival over every
register of the block, the lanes' included, which the top's own sessions
don't see through the lane views. At SS its gclk reference lay 19.0 ps later
than the top's in run R36, so an input path from ``out_ready`` that met
sign-off by 18.2 ps missed flat timing by 0.8 ps. The top's layout stages
therefore read the gclk inputs' late budgets 25 ps tighter
(``FLOW_GCLK_INPUT_MARGIN`` in the top's stage settings, from the clock tree
to the finishing stage). The finishing stage drops the margin before it writes
the SDC and times the result, and sign-off, the hand-off and the project's
checks read the stated budgets.

Derates
-------

``flow/constraints/derate.tcl`` sets the derates of the corner named by
``SIGNOFF_CORNER`` (SS by default). OpenSTA lets a library cell's derate
replace the global one, so each figure is the full product.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, early and late
     - Clock cells, late
     - SRAMs, early and late
     - Nets
   * - SS
     - 0.95, 1.1235
     - 1.1235
     - 0.855, 1.236
     - 0.95, 1.05
   * - TT
     - 0.95, 1.05
     - 1.05
     - 0.855, 1.155
     - 0.95, 1.05
   * - FF
     - 0.95, 1.05
     - 1.092
     - 0.855, 1.155
     - 0.95, 1.05

The lane's timing views are written without input drivers, so the top times
the nets into their pins itself. Their clock port is driven at the slew that
the top's lane pin buffers deliver (19 ps at SS, 14 ps at TT and 12 ps at FF).
The lane's own derates are added to their setup and hold arcs, and the top's
derates reach only their delay arcs, so no derate counts twice (see Timing
ECO below).

Checks
------

``make flow-check`` fails on a warning while the SDC is read (a name that
matches nothing), on an unconstrained endpoint or unclocked register, on an
illegal placement or macro, and on a supply pin off its net or a broken grid.
Scan outputs are left out of the endpoint check until the chains are
stitched. ``make floorplan-check`` holds the placed database and the flow's
settings to the floorplan and scan targets: utilization, the 2 um keep-out
around every macro, the pin edges, the routing and supply layers, macro
orientation and pin edges facing a free channel, macros clear of the north
strip, the channels between lanes, the 5:1 aspect, and scan flops in place of
every plain flop. ``CHECK_DB`` points it at another database.

Placed timing
-------------

``make top`` rebuilds the lane, its views and the top, and each level's
``reports/4_place_timing.txt`` and ``reports/4_place_design.txt`` give setup
slack at SS in func mode with every derate and the uncertainty, on placement
parasitics with ideal clocks. SRAM paths rest on the typical-only SRAM views
and the top on the lane's Liberty view, so they are estimates. The target
before the clock tree is no worse than -56 ps.

.. list-table:: Placed timing (runs P3 and P4 of the run table)
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Placed cells
     - Utilization
     - SLVT share
   * - lane
     - +65.3
     - 0
     - 45,516
     - 57.0%
     - 11.2%
   * - top, lanes as macros
     - +85.3
     - 0
     - 28,777
     - 80.1%
     - 14.3%

The lane's worst paths run from the ``result_in_valid`` port through the
result chain's insertion multiplexer. The top's worst run from ``out_ready``
to the output data register.

Clock trees
-----------

The lane's tree is built by the tree builder from BUFx16f and BUFx12f
buffers, in clusters of 16 sinks at most 25 um across, with the wire estimate
set to M5's resistance. Drivers of clock pins over 35 ps at SS are upsized.

Each bank's clock pin is driven by the bank's clock gate, which takes the
bank's read or write as its enable (specification, "Clocks, resets and
test"). An ``ICGx1`` meets the 50 ps clock slew limit only up to about 3 fF,
and a bank's clock pin is 25 fF, so the tree stage moves each gate beside its
bank's pin, puts a BUFx16f beside the gate to drive the pin, and fixes both
in place once legal. The gates are taken off the tree before it is built, so
that the builder does not give them a tree of their own, and hung on it
afterwards. A gate and its buffer take 80 to 96 ps at SS, where a leaf
buffer takes about 30 ps, so each gate is hung on the tree level whose
arrival, plus the gate's own delay, comes nearest to 10 ps ahead of the
registers' mean (``hang_macro_gates``). An early bank clock costs only setup
into the bank, which has hundreds of ps to spare, and gives the bank's
address and data inputs hold margin. In probe Q21 all four gates went two
levels above their nearest leaf, with the banks estimated at 325.7 to
340.1 ps against a target of 328.9 ps at SS. The bank-read path keeps its
one cycle: from the bank's clock pin to the gather's operand register it
had +490.9 ps at SS on the tree stage's wires in run R26.

The tree builder left compute-clock leaves and single registers up to 97 ps
ahead of the latest register (run R26), while the 100 ps skew budget across
both levels leaves the lane about 80 ps: the top added 19 ps to the lane's
61 ps in R24. The result port registers behind a far-end buffer (below) stood
55.4 ps after the registers' mean at SS, at the edge of sign-off's port
window of 5% of the period (probe Q21). A BUFx2 now goes ahead of each leaf
buffer whose registers all sit more than 55 ps ahead of the latest register,
or ahead of each such register where its leaf also drives later ones, in two
passes. In probe Q23 that was 293 leaves and 120 registers: the arrivals at
SS went from 298.4 to 394.8 ps to 328.4 to 394.8 ps, the mean from 339.1 to
346.7 ps, and the worst port register from 55.4 to 47.9 ps after the mean.

The tree builder puts each level's buffer at the centre of its half of the
tree, so a branch whose leaf buffers sit in one corner carries up to 86 um of
wire. Such a net, ``clknet_3_5_0_gclk_regs`` (2.7 kohm and 11 fF of wire
after extraction), took its BUFx24 driver's 17 ps output slew to 98 ps at its
far leaf buffer, over the 90 ps limit, in the lane's rebuild from a clean
checkout (run R8, sign-off SO9); eleven leaf-buffer inputs failed so, and a
register on the same net saw 63.9 ps at TT. Where a branch net (one that
drives buffers) reaches more than 40 um from its driver, a BUFx16f at the
centre of its loads farther than half that reach now takes them over: 12 nets
on R8's placement (trial R10T). The long wire then carries one light load.
At global route the estimated slew misses fell from 30 to 3, and the
estimated skew at SS rose from 57.0 to 69.8 ps (FF 50.2 to 48.5 ps), since a
buffer's delay is not always paid back by the wire delay it removes.

A wider wire was tried first (run R9): a double-width, double-spacing rule on
M5 and M6 for the 48 branch nets reaching over 25 um. The detailed router
stalled at 42 Rect Only faults on M5 after 55 iterations. The technology
allows only listed widths on these layers (0.024, then 0.12 um on M5; 0.032,
then 0.16 um on M6), so twice the minimum is no legal width, and the
global-route estimate had rated the rule worse, not better (skew 57.0 to
75.9 ps, the far leaf buffer's slew 109 to 137 ps).

The top's tree is planned. Each clock has a root buffer under its pin at the
north centre and a buffered trunk along the north strip to a tap at the
centre of each region's sinks (west cap, east cap, each 80 um of strip, and
the clock gates separately); the tree builder builds below each tap. Delay
buffers then balance the taps, and the four lanes' clock pins hang on their
own tree in the north strip: one root, a repeater halfway along each side,
one branch buffer midway between each pair of lanes and one buffer beside
each lane pin, so all four pins sit at one depth and one wire distance and
no net of the tree runs over 73 um. That trunk or the register tree is
then delayed until the lanes' pins lead the top's registers by the lane's
own mean insertion delay at SS, read from the lane's global-route report.
The SRAM clock gates are handled as in the lane: each gate is taken off the
tree, moved beside its pins and hung after the balance on the level that
brings its pins 10 ps ahead of its clock's register mean. A gate with one
pin drives it through a BUFx16f beside the gate. The input FIFO's two gates
each drive four pins (100 fF), so each drives a BUFx16f beside it and that
a BUFx12f beside each pin. The gates and their buffers take 79 to 114 ps at
SS (probe Q22). A clock gate whose registers centre more
than 40 um away gets a BUFx16f beside its output before the tree is built, and
both are then fixed in place: the ICGx1 gates drove their trees' root buffers,
and the input FIFO's, 45 um away, broke the slew limit at 170 ps (run R5);
left to the legalizer, a gate drifted 53 um from its new buffer in the crowded
west cap (run R6). Last, an sclk register on a port path clocked more than
20 ps ahead of the clock's mean at SS gets a delay buffer on its clock pin, up
to three in turn: sign-off allows 5% of the period, 45.5 ps, and two sclk port
registers stood 48.7 ps early in run R5.

Two steps guard the clock transition limit of 50 ps where the plan alone
does not. The tree builder now and then passes its cluster diameter of
25 um: in R13's tree one leaf of the input FIFO's port clock reached 67 um up
the west edge on M3, and its far registers saw 47.7 ps at TT at sign-off
(SO24). A leaf whose registers span more than 60 um therefore gets a copy of
its driver among the registers more than 30 um away, fed from the driver's
own input net so that they keep their depth; a leaf whose loads all lie that
far is left whole, so that the driver keeps a load. In R18 the split took one leaf
of 80.7 um, and sign-off's clock slew fell from 47.7 ps (SO24) to 35.0 ps
(SO26).

The lane tree had one root and two branch buffers until 511ded4. The root
drove the branch buffers over 146 um of M6 each way, and each branch buffer
drove its two lane pins (9.8 fF each) over 73 um of M4, since the router took
the branch nets, which ended on the lanes' clock pins, for leaves and routed
them among the signals. The lane pins saw 58 to 60 ps at TT in R17 (SO24), a
limit that sign-off does not apply to a hardened block's pin, and the branch
buffers' inputs 62 to 71 ps at SS in R18's flow timing. Routing the branch
nets at twice the width and spacing (da9eaf1) did not help: they routed
clean, but their extracted resistance was R17's (2,817 against 2,815 ohm) and
the lane pins saw 60.1 to 61.8 ps at TT in SO26. Whether the extraction reads
a rule's width was not established. The wide rule is gone since 511ded4,
whose repeaters and pin buffers make the branch nets trunk nets, routed alone
first on M6 and M7, and leave each lane pin a net of about 3 um. On R18's
placement, at global route (probe Q8), the lane pins saw 20.0 to 20.9 ps at
SS and the tree's buffer inputs 46.6 ps at most, where R18's global route,
read the same way, gave 76.5 to 78.1 ps and 101.0 to 102.5 ps. The two extra
stages moved the lane pins 7 ps later in the tree stage's estimate, and the
register tree took one more delay buffer to keep the lanes' lead. In run R20,
on sign-off's database and parasitics (probe Q10), the lane pins saw 13.7 to
14.1 ps at TT and 18.6 to 19.0 ps at SS, and the tree's buffer inputs at most
37.3 ps at SS.

Each repeater stands halfway between the root and its branch buffer, above a
lane pin, so its feed net runs beside its branch's pair net for 73 um. In
R30 the west feed and pair took neighbouring M6 tracks (y = 130.576 and
130.512 um), their capacitance rose to 15.8 and 28.3 fF against 8.6 and
17.3 fF in the east, and lanes 0 and 1 were clocked 18 to 24 ps after lanes 2
and 3 at SS; flat timing read the lane pins 26.6 ps apart against its 10 ps
limit. The trunk, feed and pair nets now take a rule of four times the
spacing on M6 and M7 (``lane_tree_spacing``); the pin nets keep the default.
On run X4 flat timing read the lane pins 4.7 ps apart at SS and 2.8 ps at FF.

The lane trunk's lead is aimed 26 ps short of the lane's reported insertion
delay. Both ends of that comparison are estimates at the tree stage: in run
R5 the routed top's registers came 46.5 ps earlier than estimated and its lane
pins 55.8 ps earlier, and the lane's registers averaged 340.7 ps behind its pin
at sign-off against the 357.7 ps of its global-route report, which left the
lanes' registers 33.8 ps ahead of the top's and the skew across the hierarchy
at 117.3 ps.

Routing and ECO
---------------

Signals route on M2 to M6 in the lane and M2 to M7 at the top, and clock nets
above the leaf buffers on the level's two highest layers. The global router
does not hold every such net to them when it routes them among the signal
nets: in R13 it left 11% of the top's trunk guides below M6, among them all
of ``gclk_trunk`` (160 um on M4) and the east tap's 30 um vertical run on
M5, and the detailed route then left 79.8% of the trunk wire on M6 and M7.
Routed alone, with M6 and M7 as their only layers, the same nets kept every
guide there. The top's global-route stage and its ECO rounds therefore route
the trunk nets alone first, then route every net, and then give the trunk
nets their first guides back (``CLOCK_TRUNKS_FIRST`` in the top's stage
settings). The clock layers carry little signal wire (M6 6.8% and M7 3.5% of
their capacity in R13), so the restored guides fit beside it; routed alone,
two gcells beside the strip's balance buffers overflow by one track, which
the detailed router resolves. In run R15 the detailed router kept 93.1% of
the trunk wire on M6 and M7, with no violation, against 79.8% in R13. The
lane's stages do the same since 293cb7d: among the signal nets 96.1% of its
trunk guides lay on M5 and M6 in R13, which kept 90.5% of the routed wire
there, and routed alone first every guide did (probe Q5). Two earlier fixes were tried
and taken out: a full global route after the stage's repairs (run R14), and
an incremental route with only M6 and M7 open (probe Q2), which took none of
the nets up again. Routing the trunks first in detail as well, with M3 to
M5 blocked outside their cells, was stopped after 25 minutes in its first
iteration (probe Q4), since the global fix alone met the target. The tree and
global-route repairs keep 20 ps of setup, 10 ps of hold and 20% of slew and
capacitance margin, since routing took those away in run R1. The tree
stage's hold repair leaves the input stream's port paths (the nets of
``in_valid`` and ``in_data`` and of their input buffers) to the global-route
stage and the routed hold ECO. On placement wires, and with the slow corner's
clock derate at FF, that stage put the sclk mean about 36 ps late at FF and
gave each such path about six hold buffers where three serve once routed;
their delay at SS made an input path the top's worst setup path (+6.8 ps in
SO29). With the paths left out (probe Q11 on R20's placement), the tree
stage inserted 5,491 hold buffers instead of 7,134 and the global-route stage
1,538 instead of 81; the input stream's worst setup at global route rose from
+92.7 to +122.6 ps in the same session.

Every hold repair uses the kit's HB delay cells (``HB1xp67`` to
``HB4xp67``, threshold R), which stay barred for every other repair, since
their drive is fractional. An ``HB4xp67`` gives about 42 ps at FF into a
light load, three times a ``BUFx2``, for 1.4 times its area. With ``BUFx2``
alone, the lane of release 1.2's RTL needed 6,195 hold buffers in the tree
stage, chains of ten on many spine inputs, and 648 of them crowded the west
edge beside the spine pins until the global route overflowed there (runs R26
and R27). With the delay cells the same stage inserted 1,483 and the global
route passed without overflow (probe Q20).

Each repairing stage reads the SDC again once its wires are estimated or
extracted, since the port budgets count from the register nearest the mean
clock arrival at both corners (``at_mean_arrival``), which sign-off chooses
on the extracted wires. Chosen on ideal wires, the lane's reference register
sat 30 ps ahead of the mean at FF once the wires were in (run R26). Chosen on
the estimated wires it sat 20 ps ahead, the nearest that any register came
to both corners' means, and the tree stage's hold buffers fell only from
6,195 to 6,166 (run R27).

At the top the
global-route stage repairs slew and capacitance once more after its hold
repair (``GRT_REPAIR_AFTER_HOLD``), since eight hold buffers' pins and loads
were still over the slew limit at sign-off in run R5. After the
detailed route, each ECO round extracts the wires, and where a setup, hold,
slew or capacitance limit is broken, or a register's clock pin passes 45 ps,
it repairs on the extracted parasitics, legalizes only new and resized cells,
takes every signal wire off and routes the level again. Besides the drivers
of register clock pins over 35 ps, a round upsizes the drivers of clock-buffer
inputs over 70 ps, which a rebuild of the lane from a clean checkout left at
92 to 105 ps (run R8). An incremental route
on the routed database kept no guides for the nets it had not touched, and
the detailed router then stopped on them (a trial on run R1's lane), so each
round costs a full route. The top's hold ECO below starts its incremental
global route before its edits, and there the guides of the untouched nets
were kept; the lane's rounds were not changed to that order, since they
were not run again after it was found.
A round that finds nothing to repair passes its input database on as a
copy: written after its extraction, the database lost the router's patches,
and in run R21 the lane's third round left 13,353 minimum-area faults on M2
that failed sign-off's routing, LVS and DRC checks.
The lane takes up to three rounds and the top none (``ECO_ROUNDS`` in each
level's settings): at the top a full route moved the input paths from -7.7 ps
to -143.6 ps (run R4). The SRAM clock pins of both levels get their buffers
in the tree stage, behind their gates.

Last, a level whose settings give ``VT_ECO_SETUP_MARGIN`` takes a threshold-voltage ECO
on the extracted route (``flow/scripts/vt_eco.tcl``, stage ``5_6_vt``): for
each endpoint within that margin of setup at SS, slowest stage first, one
cell of its path moves to the next faster flavour of the same outline (RVT to
LVT to SLVT), and the swap stands only where the hold slack through that cell
stays above ``VT_ECO_HOLD_MARGIN`` at either corner. The stage writes the
list of swaps (``5_6_vt.txt``) and the finishing stage applies it to the
routed database as the router left it: extraction drops the router's patches,
and a database saved after it carried 15,335 minimum-area markers on M2 to
sign-off (run R7). No wire moves, so the route is kept and only the GDS
changes. In run R7 three input paths of the top missed setup at sign-off by
up to 4.4 ps, where the flow's own extraction had read +0.2 ps, and the
lane's rebuild from a clean checkout (run R8) ended its ECO rounds at -2.6 ps.
Both levels set 10 ps and 5 ps in their
``stages.mk``, which holds the settings of the stages after the detailed
route apart from ``config.mk``, whose changes start a new synthesis. In run
R13 the stage swapped two cells in the lane and six hold buffers on the top's
input FIFO port paths. The finishing stage extracts the final wires and
reads the SDC again on them before its own timing report and its report of
clock arrivals, as sign-off reads it after its parasitics; until run R13 its
report read the SDC before extraction, and its port-path figures differed
from sign-off's by a few ps.

The top's finishing stage then takes a hold ECO on the routed wires
(``flow/scripts/hold_eco.tcl``, asked for by ``FINISH_ARGS`` in the top's
``stages.mk``). The top routes once, so nothing after its detailed route
could add a hold buffer, and its rebuild from a clean checkout (run R10)
missed hold by up to 3.0 ps at SS at sign-off, where the route had taken up
to 11.5 ps of the 10 ps margin left at global route; one pin also passed the
slew limit by 0.4 ps. The stage reads the threshold-voltage stage's
extraction of the same wires, repairs slew with a 5% margin and hold to 8 ps
at both corners, legalizes only the new and resized cells with every other
cell locked, takes the wires off only their nets, and routes those again
inside an incremental global route. In run R10H it added or resized 21
cells, routed 42 nets again, and the detailed router cleared its 29 markers
in four iterations; the flow's extraction then read hold +12.5 ps at SS and
+8.0 ps at FF, with setup unchanged at +10.8 ps. Unlike the full ECO rounds,
this keeps every other wire and the router's patches on them, since nothing
is written after an extraction in the same session.

The lane's finishing stage takes the same hold ECO at 5 ps. Both levels'
``stages.mk`` ask for the further steps below. In the release attempt
R34 both levels failed sign-off's slew limit of 90 ps after their ECO rounds.
In the lane, one ``BUFx24`` drove 17 leaf buffers over 42 um (104 ps at FF),
and the rounds upsize a clock driver no further than ``BUFx24``. At the top,
the clock balance's ``BUFx2`` ahead of the east tap also drove the output
SRAMs' clock gates 65 um away (110 ps at SS), where the slew repair, which
leaves clock nets alone, could not help.

The SDC also holds every pin that a clock reaches to 50 ps, the
specification's limit on clock nets. Neither the flow nor sign-off judged
that limit. On a propagated tree the timer's own rule report holds the
tree's pins to the 90 ps of data nets (in a probe session on R44's tree, the
lane's root buffer input was listed against 90 ps), and sign-off's clock
slew figure reads only the registers' and SRAMs' clock pins at TT. ``make
electrical`` judges the limit in every mode and corner. On run R44, which
repeats R43, 103 pins of the lane and 63 of the top were over it at SS, up to
73.8 ps at a branch buffer behind a gather queue's clock gate (record of the
clock-path slew runs R44 to R47). The clock steps below therefore aim at
40 ps, which leaves 10 ps for the nets that are routed only after the repair.

- A clock net whose ``BUFx24`` leaves a buffer input over 40 ps is split:
  a second ``BUFx24`` on the same feed drives the sinks past the median of
  the longer side of their box, from their centre, and the feed's driver
  moves a step up (``CLOCK_SPLIT_SLEW``). At the top, the east tap's leaf
  net behind a ``BUFx24`` left one leaf buffer's input at 90.5 ps at FF in
  the clean build R37. A net with fewer than two sinks is not split, since
  each half must keep a sink: the top's strip trunk nets run from one
  repeater to the next, and such a net is left as it is.
- A smaller clock driver with an input over 40 ps moves a step up its ladder
  (``CLOCK_UPSIZE_SLEW``). Clock gates have a ladder of their own
  (``ICGx1`` to ``ICGx5``), and a fixed gate is freed so that the legalizer
  can make room for the larger cell. Splits and upsizing alternate, up to
  four passes. A net is split once a round, since the timer reads it on its
  old wires until the round's route.
- A clock port whose net is over 40 ps drives its loads through a
  ``BUFx16f`` beside its pin (``CLOCK_PORT_BUFFER``), so the port net is a
  few microns long.
- The driver of a signal net with an input over 80 ps moves one step up its
  family's drive ladder, the same function and flavour, up to three times
  (``SIGNAL_UPSIZE_SLEW``, top only; ``flow/scripts/signal_slew_eco.tcl``).
  The stage's ``repair_design`` has no wire estimate (EST-0027): in R37 it
  counted 4 of the 14 slew misses that the extracted wires showed, and left
  a ``BUFx2`` that drove ten ``AND3`` over 39.5 um at 104.7 ps at SS, which
  sign-off read alike. The step runs before and after the hold repair.
- Two hold rounds run, the second on the extracted wires of the first
  (``HOLD_ECO_ROUNDS``). A round repairs hold before its clock edits are
  routed: on R37's databases (trial T5) a split sped one half of the east
  tap's leaf net, and a scan path from that half to the other missed hold
  by 3.7 ps at FF once routed. The second round makes no balance edit and
  buffers no port, but splits and upsizes again, since the first judges
  its edits on the wires from before them. It ends with a detailed route
  even with nothing to route, since its extraction dropped the router's
  patches. A third round with no clock edit was taken out again (runs R46
  and R47).
- At the top, the round's new and resized cells are legalized a site off
  their neighbours (``HOLD_ECO_PADDING``). In the clean run R49 the top's
  first round left the scan input of an output-buffer queue flop with no
  access point, and the route stopped on DRT-1231. Only new and resized
  cells had moved, so a new cell placed against the flop is the likely
  cause; the placement at the failure was not kept, so this is not shown.
  The lane, which never met the fault, legalizes without padding.
- At the top, the clock slew edits keep the trunk roots, repeaters and
  taps as built (``CLOCK_SLEW_KEEP``), since they set the port registers'
  clock arrival after the clock balance has trimmed the taps. In trial C4
  the trunk edits upsized the sclk trunk root and split its net, and one
  sclk port register ended 56.2 ps after their mean at SS, over
  sign-off's window of 45.45 ps (record of the clean runs R48 and R49).
  The trunk's own pins are then left to the tree stage.
- Setup is repaired before hold, and slew again after it
  (``HOLD_ECO_SETUP_MARGIN``: 5 ps in the lane, 10 ps at the top). At the
  top, trial C4's second round began at +1.7 ps of setup at SS and ended at
  -4.3 ps on an sclk scan hop of 27 buffers. In the lane, the split leaf reached the spine
  registers 23 ps earlier at SS, so their inputs, which keep three
  ``HB4xp67`` cells for hold at FF, missed setup by 7.9 ps until the setup
  repair moved 70 cells to faster flavours (trials E34a and E34b). A new
  hold cell whose net spans over 10 um drives its loads through a ``BUFx4``
  beside them, since a new net has no wire estimate in the stage: one drove
  three flops over 14.6 um at 116.5 ps at SS after the route (E34c to
  E34e).

In run R36 the lane's stage split one net, added or resized 150 cells and
routed 299 nets again. In run R41 the top's stage took one buffer off the
strip 3 tap's chain, split the east tap's leaf net, moved four signal drivers
from ``BUFx2`` to ``BUFx3``, and its two hold rounds added or resized 75 and
3 cells; its final extraction read no slew or capacitance miss.

In trial C3 (commit 5ccb04a on R44's lane databases) the lane's first round
buffered the ``gclk`` port (52.6 ps), split 14 nets and upsized 37 clock
drivers besides the splits' feeds, and added or resized 122 cells; the
second split 4 nets, upsized 8 drivers and added or resized 17 cells. The
final extraction read setup +12.3 ps at SS and hold +24.8 ps at SS and
+5.8 ps at FF, against +3.9, +11.7 and +4.4 ps on R44, and ``make
electrical`` found 3 clock-path pins over 50 ps at SS where R44 had 103.

The top times each lane by its Liberty views. ``write_timing_model``
ignores ``set_timing_derate``: the lane's views written with and without the
derates loaded came out byte-identical (probe Q12 on R20's lane), and a
derate at the top reaches only a view's delay arcs, not its checks. The views
stage therefore times each lane input with and without the lane's derates and
adds the change in its setup or hold requirement to the view's check arcs,
rising and falling data apart. The requirement counts from the port's own
arrival, since the input delay follows a register's clock, which the derates
move. On R20's lane this added up to 64.9 ps at SS and 26.5 ps at FF. The
check arcs are scalars, so the clock pin's slew at the top cannot reach them
either; the clock port is driven at the slew that the top delivers instead.

``make lane-inputs`` compares the worst hold slack into each lane's spine,
result and north inputs on the views with flat timing of both netlists. On
R20's databases (probe Q12, the same top netlist in both columns):

.. list-table:: Hold slack at the lanes' inputs, views less flat (ps)
   :header-rows: 1

   * - Inputs
     - SS before
     - SS after
     - FF before
     - FF after
   * - from the top (lane 0 spine, north of every lane)
     - 44.2 to 53.1
     - -10.5 to 1.4
     - 4.6 to 19.8
     - -18.3 to -5.8
   * - from the lane before (spine and result of lanes 1 to 3)
     - 53.0 to 57.1
     - 10.7 to 16.2
     - 25.3 to 27.4
     - 5.6 to 8.4

The residual is on the hops from lane to lane, and its cause is on the
launching side. A view's clock-to-output arc holds one delay, that of the
latest path to the output, so a hold check downstream sees the lane launch
later than its earliest path does. Into ``u_lane1/result_in_data[0]`` at SS
the view's arc gives 406.6 ps from the lane's clock pin with the top's early
derate, where flat timing reaches the next lane's input 386.4 ps after that
pin; the check side is 5 ps stricter on the view. The hold ECO repairs the
lanes' inputs against a hold uncertainty on the lane clock pins of 25 ps
(``LANE_PIN_HOLD_UNCERTAINTY``): the SDC's 8 ps and the 16.2 ps residual,
rounded up. Before this change it was 60 ps, set from the 45 ps gap of R18.
``make lane-inputs`` fails when the views overstate hold by more than the
17 ps above the SDC's, or flat hold at a lane input is negative. Flat timing
stays the judge of the paths into the lanes.

The views now give every output an early arc as well, the late table less the
spread of arrivals at the port, and on R22's databases the hops from lane to
lane read hold 1.5 to 6.2 ps worse than flat timing (run V3). What is left,
2.9 ps at SS and 2.5 ps at FF on a scan input from the top, comes from the
check arcs. The uncertainty is now 13 ps, the SDC's 8 ps, 3 ps for that
excess and 2 ps for its change between builds (1.3 ps from R21 to R22), and
``make lane-inputs`` allows 5 ps above the SDC's. The top is rebuilt with
them in the next release run.

Ahead of the hold repair, the top's finishing stage balances its clock on
the same extracted wires (``flow/scripts/clock_balance_eco.tcl``, asked for
by ``CLOCK_BALANCE_WINDOW`` in the top's ``stages.mk``). The tree stage
balances the taps and gate trees on placement estimates, which put the gate
trees within 8 ps of the strip taps; after the route the output buffer's
queue-gate trees arrived at 418 to 437 ps at SS and one of their registers
at 396.2 ps, while the strip taps stood at 478 to 498 ps and the SRAM clock
pins at up to 514.0 ps. Across the hierarchy that was 117.9 ps of gclk skew
against 100 ps (R10H2). The lanes alone span 418.3 to 510.3 ps there, so the
top's sinks have to sit inside that band. The stage takes the latest gclk
sink of the top, SRAMs included, and gives a BUFx2 delay buffer to the clock
input of every tap or clock gate whose earliest register is more than 85 ps
ahead of it, round by round, as long as the tree's latest register stays
20 ps clear of that sink; a register still ahead after that gets a buffer on
its own clock pin. The SDC is then read again, since the port budgets follow
the mean arrival. The 15 ps left inside the 100 ps covers the differences
between this session and the flat check. The new cells are legalized and
routed with the hold buffers. On R10's top (trial R10B) the stage put five
buffers on the east tap and the three queue gates (queue gate 0 took two);
the top's flops then spanned 437.0 to 498.0 ps and the hierarchy's skew at
SS was 95.7 ps, bounded now by the lanes' own earliest register. Setup at SS
did not move (+10.9 ps in the flow's extraction).

Sign-off also holds every register on a port path within 5% of the period
(55.55 ps for gclk) of the mean clock arrival at every corner. The tree
stage's chain of 18 ``BUFx2`` ahead of the strip 3 tap, which lines that tap
up with the lanes, left its scan stages 55.6 ps after the gclk mean at SS in
R37, 0.03 ps over. After the balance, the stage therefore takes the last
buffer of a gclk tap's chain out (about 20 ps) while the tap's latest
register lies more than 45 ps after the gclk mean at SS
(``CLOCK_BALANCE_GCLK_LATE``), and puts it back where setup at SS would fall
under the same 8 ps floor. On R37's databases (trial T5) it took one buffer
off the strip 3 tap, and the top's registers then spanned 418.0 to 479.7 ps
at SS around a mean of 442.0 ps. The sclk taps get the same treatment at
30 ps after the sclk mean (``CLOCK_BALANCE_SCLK_LATE``).

The same stage then moves the lanes themselves. The lane's views stage
reports the lane's clock window at each corner, from its clock pin to its
earliest register and its latest register or bank clock pin, with the
derates and the clock pin driven as the top drives it
(``kura_lane_<corner>_clock.txt`` beside the views; 295.6 to 365.0 ps at SS
and 180.4 to 230.0 ps at FF on R20's lane). The top adds that window to each
lane pin's arrival. A BUFx2 ahead of the lanes' root buffer moves all four
lane pins together. One goes in while the lanes' earliest register lies ahead
of the top's earliest register (or the floor) and a buffer's delay (taken as
20 ps) narrows the span from the earliest to the latest gclk sink of both
levels. A buffer that would take the worst setup slack at SS under 8 ps, and
lower than before, is taken out again (``CLOCK_BALANCE_SETUP_FLOOR``), since
the lanes launch into the top.

Until run R21 the window came from the lane's finishing stage, which times
the tree behind the BUFx4 that the lane's SDC drives the clock port with. On
R20's lane that report gave 319.2 to 388.7 ps from the port at SS, where the
BUFx4 alone puts the first clock buffer's input 22.1 ps late, with 52 ps of
slew. The top took 25 ps off it (``LANE_CLOCK_EARLY``, read off flat timing
in probe Q8). Timed from the pin at the top's slew, the window needs no such
constant: on R20, flat timing puts the lanes' sinks 291.0 to 360.5 ps after
the first clock buffer's input at SS and 175.9 to 225.4 ps at FF, which lies
a few ps of wire after the pin. In run R21 the finishing stage estimated the
lanes at 435.3 to 505.0 ps at SS and 266.7 to 314.8 ps at FF, and flat timing
found them at 433.5 to 503.4 ps and 264.3 to 312.5 ps; gclk skew across the
hierarchy was 80.0 ps at SS. In the release run R22 the estimate was 429.9 to 504.8 ps
at SS and 263.5 to 316.6 ps at FF against flat 428.0 to 503.1 ps and 261.1
to 314.3 ps, and the skew 75.1 ps.

Scan
----

Chains are stitched by location in the clock-tree stage, one clock a chain
and at most 500 flops, with each synchronizer's first stage kept just ahead
of its second, so that no chain ends on it. The lane has 14 chains on its
north-edge ports. At the top, each chain ends on a stage flop beside its scan
pin at the north centre, which takes the last flop's state through both its
data and scan inputs and drives the pin: the chains' far ends lie up to 350
um away, and the port budget at gclk could not be met from there (263 ps
short after a trial tree). The shift simulation (``make scan-sim``) flushes
every chain of both levels on the final netlists.

Each lane chain's input takes a stage flop at the top as well, since 1.2's
RTL change (``scan_in_stage`` in ``kura_tes``): a lane's scan pins sit at its
north-east corner, up to 277 um from the scan ports, and the lane holds each
scan input for hold with two HB4 delay cells (235 ps at SS). From the port,
with the 455 ps input budget, lane 3's ``scan_in[10]`` missed setup by
2.0 ps on the views (SO47) and by 38.6 ps in flat timing (run R30). The
stitching ties the stage's scan input to its data input and leaves it out of
the top's chains, so in shift mode it passes the port on as in func mode: a
lane chain is one cycle longer at the top, with no inversion, and the
stitching report lists the stages for the shift simulation. A stage added
by script after synthesis failed sign-off's equivalence check on all 56
lane scan inputs (run X3), since it changes a macro input that the
synthesised netlist drives from the port; in the RTL it is compared as a
register. On the top rebuilt with it on R30's lane (run X4), sign-off's setup
was +17.5 ps at SS (SO49) and flat timing's worst path into lane 3 from the
top +54.8 ps.

What is not done
----------------

See the README's table of targets and measured figures for what each run
reached and what stays open.
