Design review record
====================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan later added three cases (S1 to S3), and a reading of the signed-off
layout's scripts and records added three more (P1 to P3). Release 1.0's
hand-off and a second clean build added three more (P4 to P6). Release 1.2's
power recovery added R11 from a review of the memory clock-gating plan and
three findings of its own account (P7 to P9), and its first release attempt,
R30, three more at the top (P10 to P12). Flat timing of run R36 added P13. Every finding below
changed the plan or the flow, and each names the test or run that covers it. The bench runs are the
``+test=`` runs of ``tb/kura_tes_tb.sv``; the model tests are in
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two quads share an edge in opposite orientations. At t = 1/8 the edge
       weights are 343, 147, 21 and 1 over 512, and with x components 0.1,
       0.1, 0.1 and 0.7 one patch summing in one unit gets 0x3DCF3333 while
       the other, splitting the sum over two units, gets 0x3DCF3332.
     - high
     - An edge point accumulates only its edge's four control points, all
       in unit 0, from the canonical end. Zero-weight terms are never
       accumulated.
     - model test of the R1 values; bench run ``shared_edges``, which checks
       the shared points bit for bit; sustained figure from run ``workload``
   * - R2
     - Storage freed only after all four lanes report a patch's last point
       never frees a culled patch or a three-point triangle, and the
       circular buffer sticks.
     - high
     - Culling at the header with no allocation. Storage is freed in patch
       order when the points sent and the points done agree. An abandoned
       patch returns its storage at once.
     - bench run ``culled`` (every cull cause, 40 quads, 60 triangles at
       factor 1 in each mode, five culled patches at A = 8); bench run
       ``reset_sclk`` for the abandoned patch
   * - R3
     - After a reset in mid-patch, control-point bits decode as packet
       kinds and framing never recovers. A header whose domain disagrees
       with the configuration misreads the beat count.
     - high
     - The beat count follows the configured domain and A, and a
       disagreeing header is culled. After either reset the first accepted
       beat starts a packet, and the sender restarts at a packet boundary
       (integration notes).
     - bench runs ``reset_sclk``, ``reset_gclk``, ``reset_both`` and
       ``culled`` (domain mismatch)
   * - R4
     - Entry-valid flags behind a clock gate keep stale values through a
       synchronous reset, so ``out_valid`` shows beats that were never made,
       and from power-up they stay unknown.
     - high
     - ``tes_clock_gate`` ORs its domain's reset into the gate enable.
     - Icarus four-state run ``tb/four_state/run.sh``; bench reset runs
   * - R5
     - ``gclk_rst_n`` falls with ``in_valid`` high, and two or three beats
       are accepted while the parser is already in reset.
     - high
     - Each pin is synchronized into both domains. The ``sclk`` side closes
       ``in_ready`` first and the ``gclk`` reset waits for its
       acknowledgement. Release runs backwards.
     - bench run ``reset_sweep`` (about 50 phase offsets, with assertions
       on ``in_ready`` from the ports)
   * - R6
     - One 64-bit bank read a cycle feeds only two units, so a third unit
       gives no speed, and a small lane would pick three units by the
       sizing rule.
     - high
     - The operand supply is defined for each unit count, with three units
       one cycle apart in phase. The count is chosen by measured cells and
       the real size is reported.
     - trial synthesis of the lane at NUM_FMA 1, 2 and 3 (runs/); bench run
       ``workload``
   * - R7
     - Every macro has its signal pins on one edge. Four FIFO macros in one
       column do not fit under the north strip, and two output macros
       facing the same way block each other's pins.
     - high
     - FIFO macros as two mirrored pairs around a shared pin channel;
       output macros mirrored about a central logic channel; every pin edge
       faces a channel.
     - the CI floorplan check; top global route with no overflow (runs T1
       and R5)
   * - R8
     - The hops between levels are flop to flop with one wire, and at the
       block skew of a stock tree the fast corner misses hold by about
       68 ps on each of about 520 bits.
     - medium
     - The top delivers the lanes' clock pins within 10 ps of one target.
       The lane keeps its port registers in a narrow window, and its SDC
       gives ``spine_in`` and ``result_in`` a minimum input delay that
       covers the rest of the skew limit.
     - flat timing across the hierarchy at SS and FF (``make flat-timing``,
       which reports hold on every lane hop and the spread of the lanes'
       clock pins; figures in the README)
   * - R9
     - At 54% of a 108 x 104 um lane there is too little room for the hold
       buffers on every SRAM input and the growth from scan to routing.
     - medium
     - The lane outline is derived from the synthesized netlist with scan,
       with hold padding counted.
     - lane synthesis and floorplan runs (runs/)
   * - R10
     - A two-stage FP32 multiply leaves too little time at SS; the bank
       read budget left out the OCV; the pre-route gate left out the aging
       derate; OpenSTA replaces a global derate with an instance one.
     - medium
     - Three-stage multiply. The derate script writes the products
       (1.1235 late on cells, 1.236 on SRAMs at SS). The placement gate
       counts every derate.
     - lane placement at SS with the derate script (runs/)
   * - S1
     - Two quads share an edge whose corner positions are equal. A fixed
       tie-break takes each patch's own first corner, the patches step from
       opposite ends (21,845 against 21,846 at factor 3 with 16 fraction
       bits) and accumulate in opposite orders, so the shared points differ.
     - high
     - Step positions are symmetric about the middle by construction. A
       corner tie is broken by the inner control points, then by the later
       attributes. An edge that reads the same both ways is evaluated from
       each point's nearer end.
     - model tests of the tie and the palindromic edge; bench run
       ``shared_edges``
   * - S2
     - A reset drops an accepted configuration packet. The sender restarts
       with a header, the parser still counts beats for the old A, and the
       stream is misparsed from then on.
     - high
     - Either reset clears the configuration. The parser drops beats until
       a configuration packet arrives, and the sender must restart with one.
     - bench run ``reset_sclk`` (configuration changed just before the reset)
   * - S3
     - A ``gclk`` reset between the two beats of a point leaves the
       receiver expecting a second beat, and every later point is shifted.
     - high
     - The output stream carries no framing, so no change inside Kura-TES
       can fix it. The integration notes require the SoC to reset the
       setup unit's input stage with every Kura-TES ``gclk`` reset, before
       ``out_valid`` can rise. The bench checks that the first beat after
       the reset is a point's first beat.
     - bench run ``reset_gclk`` (A = 3, reset between the beats of a point)
   * - P1
     - The top times each lane by its Liberty views, whose setup and hold
       arcs carry none of the lane's derates, so the top's sign-off reads
       hold at the lanes' inputs 44 to 57 ps better at SS than flat timing
       does (R20's databases). A real hold miss into a lane passes there.
     - high
     - The views stage adds each input's change in requirement under the
       lane's derates to the view's check arcs, and drives the clock port at
       the top's pin slew. The residual, at most 16.2 ps on the hops from
       lane to lane, comes from the views' single clock-to-output delay and
       sets the hold uncertainty on the lane pins (25 ps).
     - ``make lane-inputs`` (probe Q12 on R20, runs R21 and R22: at most
       16.1 ps in R22); flat timing
   * - P2
     - The top's clock balance took the lanes' clock window 25 ps earlier than
       the lane's report gave, a constant read off flat timing. With gclk
       skew at 90.3 ps across the hierarchy, a change to the lane or its tree
       could leave the constant 10 ps wrong and fail the 100 ps target.
     - medium
     - The lane's views session reports the window from the clock pin at the
       top's pin slew, with the derates, and the constant is gone. On R20 the
       estimate came within 1 ps of flat timing at SS and FF.
     - probe Q13 on R20; ``make hier-clock`` (runs R21 and R22: gclk skew
       75.1 ps in R22)
   * - P3
     - The top's worst setup path is an ``sclk`` input into the input FIFO's
       port register, at +6.8 ps (R20) behind six hold buffers, of which
       three serve once routed. The tree stage's hold repair saw the sclk
       mean about 36 ps late at FF on placement wires.
     - medium
     - The tree stage leaves the input stream's port paths to the hold
       repair of the global-route stage and the routed hold ECO.
     - probe Q11; top sign-off (runs R21 and R22: input stream +39.2 ps in
       R22's hand-off report)
   * - P4
     - Shift-mode timing of every register. The hand-off timing reports of
       R22 read the kit's SEQ Liberty, whose clock gates pass no clock in
       OpenSTA while ``SE`` is held at 1, and left 5,319 of the lane's 6,390
       registers without a clock in shift mode, yet each report was
       COMPLETE.
     - medium
     - The own timing sessions read copies of the SEQ files without the
       condition on the gates' GCLK arc, as sign-off does, and a timing
       report fails on any register without a clock. The hand-off carries
       the copies, and ``make handoff-clocks`` counts the clocks that reach
       each register with every hand-off SDC.
     - ``make handoff-reports`` and ``make handoff-clocks`` (runs H2 and H4
       on R22's databases; release run R24: no register without a clock in
       the twelve reports or the eight clock sessions)
   * - P5
     - Views must read no kinder than flat timing, but a view's
       clock-to-output arc gives every output the delay of its latest path,
       so the views read hold kinder than flat timing on every
       path they drive: up to 21.5 ps at SS and 12.7 ps at FF from the lanes'
       outputs, and up to 13.2 ps from the top's (``in_ready`` at SS), on
       R22's databases (run V1).
     - high
     - Each output gets a second, early arc: the late table less the spread
       of arrivals at the port, exact with the one driver that every output
       has. The top's views are written with the clock ports at the
       ``BUFx4`` slew of its SDC, and the arcs carry a guard a corner for
       the rest (at most 3 ps early and 15 ps late). No group then reads
       kinder than flat, and the lane pins' hold uncertainty falls to
       13 ps (runs V2, V3 and V5).
     - ``make view-outputs`` and ``make lane-inputs`` (runs V1 to V5 on
       R22's databases; release run R24: both PASS, views below flat at every
       lane input, smallest output margin 0.0 ps)
   * - P6
     - Two clean builds of one commit gave two different blocks (R20 and R22
       against R21 and a build on a second machine), with the top's setup
       margin at +33.2 or +11.7 ps, so the README could not say which one a
       user gets. The lanes parted in the tree stage's cell mirroring, which
       breaks ties by the order of objects in memory.
     - medium
     - The placement and tree stages run ``optimize_mirroring`` in a session
       of its own and copy the orientations back.
     - probes Q15 to Q18 and run R23 (the lane equal to the second
       machine's build); release run R24 and second build R25, side by
       side: final netlists and DEFs of both levels byte-identical
   * - R11
     - An ``ICGx1`` driving one 25 fF bank clock pin gives about 357 ps of
       transition and 184 ps of delay at SS, seven times the 50 ps clock slew
       limit. One gate for the FIFO's four write pins is 100 fF, over the
       cell's 46 fF maximum, and one gate shared by both output macros
       reaches a macro from outside its wrapper.
     - medium
     - The tree stage moves each SRAM gate beside its pins and drives them
       through buffers: a BUFx16f beside the gate, and for the FIFO's four
       pins a BUFx12f beside each pin. Each ``tes_out_ram`` macro has a gate
       of its own. Each gate hangs on the tree level that brings its pins
       10 ps ahead of its registers' mean, so the gate's 79 to 114 ps count
       in the insertion delay.
     - sign-off clock slew at both levels and ``make hier-clock`` and
       ``make flat-timing`` on release run R30; the gated SRAM clock nets
       with their slew and insertion at SS in the record of release run R30
   * - P7
     - The kit's SRAM views charge 1.345 pJ on every edge of a macro clock
       pin, accessed or not: 9.69 mW of a lane's 26.99 mW and 28.79 mW of
       the top's own 50.05 mW in R24, while a bank is accessed on 25.2% of
       the cycles, the FIFO on under 1%, the header queue on 0.2% and each
       output macro on 17.3% (run A1).
     - high
     - Every SRAM clock is gated by the macro's own access, with the
       domain's reset and the test enable (specification, "Clocks, resets
       and test").
     - bench, mutants and coverage at both levels on release 1.2's RTL;
       sign-off power on release run R30; record of the power account of
       release 1.1
   * - P8
     - Hold padding: the lane's tree stage put in 7,246 hold buffers and the
       top's 5,832 in R24, 14.5% and 19.2% of the placed cells with the later
       stages'. With release 1.2's RTL the lane's tree stage needed 6,195,
       chains of ten ``BUFx2`` on many spine inputs, which crowded the west
       edge until global route overflowed (runs R26 and R27).
     - medium
     - Every hold repair uses the kit's HB delay cells, a third of the cells
       for the same delay, and each repairing stage reads the SDC after its
       wires. The remaining causes and what other changes would save are in
       the record of R24's hold buffers.
     - hold buffers and placed cells per level in release run R30 against
       R24; sign-off hold at SS and FF
   * - P9
     - The lane's multiply-add unit stands in two groups on either side of
       the banks, so its product crosses the lane: 145 nets, 2,816 um of
       wire.
     - low
     - None. The adder with all four stages of the accumulation loop sits in
       one group, the worst crossing path keeps +88.7 ps against the lane's
       +34.8 ps at SS, and the crossing nets switch 57.6 uW, 0.2% of the
       lane's power. The placer follows the data from the gather unit to the
       result unit.
     - record of the multiply-add unit's placement (runs B14 to B16 on R24)
   * - P10
     - A lane chain's scan input runs from the north-centre port to the
       lane's scan pins at its north-east corner, up to 277 um, and through
       the lane's two HB4 hold cells (235 ps at SS), all within the port's
       656 ps: lane 3's ``scan_in[10]`` missed setup by 2.0 ps on the views
       (SO47) and by 38.6 ps in flat timing (run R30).
     - high
     - A stage flop at the north centre takes each lane chain's scan input
       in the RTL; the stitching ties its scan input to its data input and
       leaves it out of the top's chains, so each lane chain is one cycle
       longer at the top.
     - sign-off slack and ``make flat-timing`` on release run R32;
       ``make scan-sim`` on R32; equiv and rtl at the top
   * - P11
     - The top grid's M5 straps stop at the 2.16 um halo around each macro,
       so over a lane the VSS rail on the halo's edge is fed only from the
       channels, 146 um apart: with a clock buffer on it, sign-off read
       2.87% of static drop against the top's 1.0% (SO47).
     - high
     - The tap cells and rows keep a halo of 2.43 um in y, one row more than
       the grid's, so no cell stands on such a rail.
     - sign-off ir on release run R32
   * - P12
     - The lane clock tree's feed and pair nets run side by side for 73 um on
       each side; in R30 the west two took neighbouring M6 tracks, doubled
       their capacitance and clocked lanes 0 and 1 about 20 ps after lanes 2
       and 3, against flat timing's 10 ps limit on the lane pins.
     - medium
     - The trunk, feed and pair nets take four times the spacing on M6 and
       M7.
     - lane clock pin spread in ``make flat-timing`` and ``make hier-clock``
       on release run R32
   * - P13
     - The top's sessions take the port budgets' gclk reference from the
       mean arrival over the top's own registers, while flat timing takes it
       over every register of the block, the lanes' included: 19.0 ps later
       at SS. An input path from ``out_ready``, with two hold cells, met
       sign-off by 18.2 ps and missed flat timing by 0.8 ps (run R36).
     - medium
     - The top's layout stages read the gclk inputs' late budgets 25 ps
       tighter; the finishing stage writes the SDC with the stated budgets.
     - ``make flat-timing`` on run R37
