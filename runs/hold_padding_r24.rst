Hold buffers of release run R24 (runs B1 to B13, B17 and B18)
==============================================================

Release run R24 carries 8,048 hold buffers in the lane and 7,468 in the top.
Most of them come from the tree stage, whose hold repair works on placement
wires at both corners with a 10 ps margin (``repair_timing -hold -hold_margin
10`` in ``flow/scripts/cts.tcl``). The global-route stage, the lane's ECO
rounds and the top's finishing-stage hold ECO add the rest on routed or
extracted wires. These runs count the buffers, sort them by path and by
cause, and estimate which part other flow choices would save. They read R24's
databases, SPEF and logs in place with R24's constraints (commit b2267dd) and
changed nothing in the flow.

Runs
----

A chain is a run of hold buffers from one driver to the first load that is
not a hold buffer, and its tail is the last buffer. Each timing run found the
worst hold path through every tail, in a session of its own corner with the
level's SDC and derate script as sign-off reads them, and with ``scan_en``
released as the flow's hold repair releases it. The delay of the hold buffers
on a path is the arrival after its last hold buffer less the arrival before
its first. Slack less that delay stands for the path without its buffers, and
leaves out the short wire that would replace them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it measured
   * - B1, B2
     - cells named ``hold*`` in every stage database of both levels, and the
       connections of those in the top's ``4_cts.odb``
   * - B3, B4
     - the worst hold path through each of the lane's 4,930 tails on
       ``6_final`` and its SPEF, at FF (B3) and SS (B4), with the derates and
       again without them
   * - B5, B6
     - the same for the top's 4,048 tails
   * - B7, B8
     - early and late clock arrival at every register clock pin of the lane
       at FF and SS, with and without the derates, and every scan shift pair
       with the leaf nets of both flops
   * - B10, B12
     - the same for the top
   * - B9, B13
     - lane and top ``4_cts.odb`` timed as the tree stage timed them:
       placement wires, clock wires on M5, the SDC read once at SS for both
       corners
   * - B17, B18
     - lane and top ``4_cts.odb`` on placement wires with FF alone and its own
       derates
   * - B11
     - two lane hold paths at FF in full

Hold buffers by stage
---------------------

.. list-table:: Hold buffers in R24's databases (B1) and placed cells (SO41, SO43)
   :header-rows: 1

   * - Level
     - Tree stage
     - Global route
     - ECO rounds
     - Finishing stage
     - In ``6_final``
     - Placed cells
     - Share
   * - ``kura_lane``
     - 7,246
     - 122
     - 323 and 357
     - none
     - 8,048
     - 55,663
     - 14.5%
   * - ``kura_tes``
     - 5,832
     - 1,600
     - no rounds
     - 36
     - 7,468
     - 38,983
     - 19.2%

Every hold buffer that a stage put in is still in the final database. They
are BUFx2 cells but for 173 BUFx6f and 17 BUFx3 at the top, and take
586.7 um2 of the lane's 7,393.9 um2 of standard cells (7.9%) and 557.3 um2 of
the top's 5,024.6 um2 (11.1%). The lane has 6,386 flops, so its tree stage
put in 1.13 buffers a flop.

Each stage's log reports its count (``[INFO RSZ-0032] Inserted 7246 hold
buffers.`` for the lane's tree stage), and every count matches the database
but the top's tree stage. Its log reports 2,504, while the stage's database
gained 5,832 cells named ``hold17392`` to ``hold23225``, all connected. The
log's buffer column starts again twice during the repair, so its last line
counts only the last of three passes (R24, ``4_cts.log`` of the top)::

    cts: hold repair leaves 514 input stream nets to the routed stages
    [INFO RSZ-0046] Found 2007 endpoints with hold violations.
         1290 |     173 |    3051 |            0 |    +0.3% | -83.447 | -24577.670 | u_input_fifo.port_data[241]$_DFF_P_/D
         1300 |     174 |      11 |            0 |    +0.3% | -83.447 | -24525.807 | u_input_fifo.port_data[241]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2504 hold buffers.

The figures of the record of release run R24 and second build R25 take
2,504 from this line and set it against R22's 5,772, so they understate the
top's tree-stage buffers. R22's top database is no longer kept, so its 5,772
was not checked against a database.

Path classes
------------

Each chain takes the class of the worst hold path through its tail, and each
buffer the class of the first chain that holds it. Shift paths are those into
an ``SI`` pin or from a ``scan_in`` port. Needed buffers are estimates. For
each path they are the whole buffers that would bring its slack without
buffers to 10 ps at both corners, and a buffer that several paths share
counts once.

.. list-table:: Lane (B3 and B4; slack at FF from B3)
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - From the tree stage
     - Slack at FF, median and least (ps)
     - Needed at 10 ps
   * - lane ports (``spine_in_*`` into the spine registers ``spine_out_*``,
       and ``result_in_data`` into ``u_result.result_out_data``)
     - 981
     - 2,699
     - 2,688
     - 43.8, 13.6
     - 1,890
   * - bank inputs (``u_fill`` into the banks' ``wd_in``, ``addr_in``,
       ``ce_in`` and ``we_in``)
     - 2,015
     - 2,576
     - 2,567
     - 44.7, 10.9
     - 1,703
   * - scan shift
     - 1,133
     - 1,843
     - 1,463
     - 23.4, 8.9
     - 1,468
   * - ``u_gather``, mostly its queue into ``alloc_cmd``
     - 603
     - 681
     - 430
     - 39.2, 16.8
     - 172
   * - ``u_result``
     - 104
     - 121
     - 33
     - 28.5, 13.8
     - 53
   * - ``u_fill``
     - 86
     - 116
     - 54
     - 25.6, 14.0
     - 75
   * - ``rst_n``, ``u_weights`` and ``g_fma[0]``
     - 8
     - 12
     - 11
     - 17.8 to 21.9, 13.6
     - 11
   * - all
     - 4,930
     - 8,048
     - 7,246
     - 27.7 over endpoints, 8.9
     - 5,371

.. list-table:: Top (B5 and B6; slack at FF from B5)
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - From the tree stage
     - Slack at FF, median and least (ps)
     - Needed at 10 ps
   * - SRAM inputs (the write data of the input FIFO, the header queue and
       the output RAM, and their addresses)
     - 2,059
     - 4,075
     - 4,019
     - 26.7, 10.4
     - 3,288
   * - input stream (``in_data`` and ``in_valid`` into ``u_input_fifo``)
     - 514
     - 1,451
     - none
     - 31.4, 13.1
     - 1,161
   * - scan shift
     - 699
     - 1,013
     - 896
     - 23.1, 11.7
     - 797
   * - ``u_output_buffer``, mostly its queue beats into ``out_data``
     - 740
     - 886
     - 886
     - 41.2, 27.7
     - 108
   * - ``u_distributor``, credit returns, ``u_parser``, ``u_reset_ctrl``,
       ``u_domain_gen``, other ports
     - 36
     - 43
     - 31
     - 21.3 to 80.5, 21.3
     - 17
   * - all
     - 4,048
     - 7,468
     - 5,832
     - 28.1 over endpoints, 10.4
     - 5,371

At the top, 104 of the ``u_output_buffer`` chains start at lane 3's result
outputs. No hold buffer of the top sits on a path into a lane pin.

Causes
------

FF binds every chain but two of the top's. At SS the same paths keep a median
of 72.7 ps (lane) and 89.4 ps (top), because SS pads each buffer with about
twice the delay.

The table splits the hold check of the median path of each main class at FF.
The skew is the capture clock's arrival less the launch clock's, both without
derates, and for a port the launch is its reference register's arrival plus
the input delay. The derate column is what the derates add to that skew after
clock reconvergence pessimism removal (CRPR). The medians come from different
paths, so a row does not add up exactly.

.. list-table:: Median hold budget at FF (ps; B3, B5, B7, B10)
   :header-rows: 1

   * - Class
     - Skew
     - Derates
     - CRPR
     - Hold time
     - Clock to output and data
     - Padding needed
     - Padding put in
     - Slack
   * - lane ports
     - 36.0
     - 28.6
     - 0.0
     - 4.5
     - 16.6
     - 43.7
     - 90.5
     - 43.8
   * - lane bank inputs
     - 16.0
     - 29.3
     - 0.0
     - 50.0
     - 71.0
     - 33.3
     - 76.8
     - 44.7
   * - lane scan shift
     - 13.3
     - 3.0
     - 24.2
     - 5.2
     - 30.1
     - 0.0
     - 17.4
     - 23.4
   * - lane ``u_gather``
     - 10.5
     - 27.0
     - 0.0
     - 4.9
     - 64.0
     - 0.0
     - 28.0
     - 39.2
   * - top SRAM inputs
     - 33.8
     - 29.3
     - 8.9
     - 50.0
     - 54.8
     - 47.7
     - 87.8
     - 26.7
   * - top input stream
     - 12.8
     - 30.1
     - 0.0
     - 4.8
     - 12.8
     - 43.2
     - 73.5
     - 31.4
   * - top scan shift
     - 14.5
     - -1.9
     - 39.0
     - 5.2
     - 29.8
     - 0.0
     - 16.4
     - 23.1
   * - top ``u_output_buffer``
     - 5.9
     - 27.7
     - 8.9
     - 5.1
     - 62.4
     - 0.0
     - 25.8
     - 41.2

Each chain was then put under the first cause that needs its buffers on the
final database. A chain needs buffers without derates or uncertainty when its
skew and hold time exceed its clock-to-output and data delay. It needs them
for the derates and the 8 ps uncertainty when it meets 0 ps without them but
not with them, and for the margin when it meets 0 ps but not 10 ps.

.. list-table:: Chains by cause on the final database (B3 to B6)
   :header-rows: 1

   * - Level
     - Without derates or uncertainty
     - Derates and uncertainty
     - 10 ps margin
     - None on routed wires
   * - ``kura_lane``
     - 1,359
     - 2,264
     - 787
     - 520
   * - ``kura_tes``
     - 2,160
     - 648
     - 542
     - 698

The classes differ as follows.

- The banks and the top's SRAMs have typical-only fake views with a flat
  50 ps hold on every input (``hold_rising`` 0.050 ns in
  ``fakeram_256x64.lib``). That hold is the main reason why 653 of the lane's
  2,015 and 1,761 of the top's 2,059 SRAM chains need buffers without any
  derate. These figures rest on the fake SRAM views and are estimates.
- The lane's ports count from the register nearest the mean clock arrival,
  with an early bound of -15 ps on the spine and result inputs. The spine
  registers take their clock later than that reference (36.0 ps median with
  the bound), and a port path gets no CRPR, so the derates act on the whole
  of both insertion delays. 660 of the 981 port chains need buffers without
  derates. The top's input stream is the same case with an early bound of 0 ps.
- In the lane, the register tree (``gclk_regs``, which also clocks the
  banks) hangs from the clock port behind eight delay buffers, apart from the
  tree of the clock gates. A path between the two trees gets no CRPR, so the
  derates take 27 to 29 ps at FF on short paths that would otherwise meet
  hold. All 2,890 padded register paths without CRPR run between the two
  trees, and all 1,037 within one tree get CRPR (B3, B7). B11 shows the
  launch and capture clock of one such path::

      12.74   56.70 ^ clkbuf_1_0__f_gclk/Y (BUFx16f_ASAP7_75t_L)
      11.67   68.37 ^ delaybuf_5_gclk/Y (BUFx16f_ASAP7_75t_L)
      14.53  140.17 ^ u_gather.g_queue[2].u_queue_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      ...
      13.78   39.50 ^ delaybuf_16_gclk/Y (BUFx16f_ASAP7_75t_L)
      14.48  148.84 ^ clkbuf_0_gclk_regs/Y (BUFx16f_ASAP7_75t_L)
       0.26  241.10 ^ u_gather.alloc_cmd[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.00  249.10   clock reconvergence pessimism
                39.42   slack (MET)

  The top's trees share a trunk, and its functional paths get 8.9 ps of CRPR.
- Shift pairs of flops on one leaf never needed a buffer. The lane has 3,785
  such pairs and the top 2,420, none with a hold buffer (B7, B10). All
  padded shift pairs join flops on different leaves. In the lane 1,068 of
  2,587 such pairs carry 1,854 buffers, and at the top 691 of 2,489 carry
  1,167. The chains are stitched at the start of the tree stage, before
  the leaves exist (``scan_stitch.tcl`` orders flops by column, band and the
  clock net of the placed design), so their order knows nothing of the
  leaves.
- Most of the rest is over-padding. 85% of the lane's 2,191 endpoints behind
  hold buffers and 85% of the top's 2,012 keep 20 ps or more at FF, twice the
  repair margin.

Final slack behind the buffers
------------------------------

.. list-table:: Endpoints behind hold buffers by final hold slack (B3 to B6)
   :header-rows: 1

   * - Level, corner
     - Endpoints
     - Below 10 ps
     - 10 to 15
     - 15 to 20
     - 20 to 30
     - 30 to 50
     - 50 to 100
     - 100 and over
     - Median
   * - lane, FF
     - 2,191
     - 1
     - 53
     - 270
     - 925
     - 751
     - 191
     - 0
     - 27.7
   * - top, FF
     - 2,012
     - 0
     - 43
     - 257
     - 779
     - 681
     - 226
     - 26
     - 28.1
   * - lane, SS
     - 2,203
     - 0
     - 0
     - 0
     - 2
     - 218
     - 1,318
     - 665
     - 72.7
   * - top, SS
     - 2,090
     - 0
     - 0
     - 0
     - 3
     - 158
     - 1,124
     - 805
     - 89.4

Where the over-padding comes from
---------------------------------

The tree stage over-padded by its own timing already. Timed as the tree stage
times it (B9, B13), its chains end at a median of 24.8 ps (lane) and 19.5 ps
(top) at FF, against its 10 ps margin. Buffers near a shared driver are
sized for the neediest load, and the other loads keep the rest. In the lane's
bank inputs, ports and ``u_gather`` paths, which pass buffers of other chains,
the median chain ends at 28 to 36 ps, while unshared chains of
``u_gather``, ``u_fill`` and ``u_result`` end at 14 to 20 ps. Since buffers
come whole, at 11 to 13 ps each at FF, a chain can also end up to one
buffer's delay above its target.

The tree stage reads the SDC once, at SS, so its FF scene carries the SS late
clock derate of 1.1235 for the capture clock where sign-off uses 1.092. With
FF's own derates on the same placement wires (B17, B18), register-launched
chains gain a median of 5.8 ps (lane) and 6.0 ps (top). Routed wires and the
later stages then add a median of 7.2 ps (lane) and 5.2 ps (top) more, and
take up to 13.4 ps from a few chains (1% lose more than 7.8 ps and 8.7 ps).
Port-launched chains move with the reference register that each session's
SDC picks, so they were left out of these two figures.

.. list-table:: Tree-stage buffers needed at 10 ps at FF, by view (estimates)
   :header-rows: 1

   * - Level
     - Put in
     - Tree stage's view (B9, B13)
     - FF's own derates (B17, B18)
     - Final database (B3, B5)
   * - ``kura_lane``
     - 7,246
     - 5,833
     - 5,873
     - 4,947
   * - ``kura_tes``
     - 5,832
     - 5,361
     - 4,941
     - 4,067

Of the tree stage's buffers, its overshoot on its own view accounts for
about 1,410 in the lane and 470 at the top, the SS derates in its FF scene
for about 420 at the top, and the difference between placement and routed
wires, with the later stages' changes, for about 930 in the lane and 870 at
the top.

What other choices would save
-----------------------------

The estimates below count buffers (one cell each) that the final database
would not need. The scan order and the routed-wire repair are counted
against the buffers put in, the FF derates against the tree stage's own
view, and the other rows against the buffers needed at 10 ps on routed
wires. They come from the path figures above, not
from rebuilt layouts, and they overlap, so they do not add up.

.. list-table:: Estimated hold buffers saved (B3 to B13, B17, B18)
   :header-rows: 1

   * - Change
     - Lane
     - Top
     - Basis
   * - stitch the scan chains after the tree, in leaf order
     - about 1,480
     - about 1,000
     - 511 lane and 363 top leaves, so about as many leaf changes as
       leaves, at today's 0.72 and 0.47 buffers a leaf change
   * - repair hold only on routed wires, at 10 ps
     - about 2,680
     - about 2,100
     - needed at 10 ps on the final database: 5,371 of 8,048 and 5,371 of
       7,468
   * - the same at 5 ps
     - about 3,630
     - about 2,850
     - needed 4,423 and 4,619
   * - tree-stage margin of 5 ps in place of 10 ps
     - about 950
     - about 750
     - the difference between 10 and 5 ps on routed wires; routing and the
       later stages take more than 5 ps from 2.2% of the lane's chains and
       0.3% of the top's (B9, B13 against B3, B5)
   * - tree-stage FF scene with FF's own derates
     - none
     - about 420
     - the tree stage's own view needs 4,941 in place of 5,361 (B18 against
       B13); in the lane the ports' reference register offsets the 5.8 ps
       that register paths gain
   * - lane register tree and gate trees on one trunk
     - about 1,450
     - none
     - needed at 10 ps on routed wires falls from 5,371 to 3,924 when the
       paths without CRPR get the shift paths' 3.0 ps derate gap
   * - SRAM views with 10 ps of hold in place of 50 ps
     - about 1,330
     - about 1,850
     - needed at 10 ps on routed wires on the SRAM inputs falls from 1,703 to
       373 and from 3,288 to 1,434; a real SRAM view decides

The scan order carries the least risk. Pairs within a leaf need no buffer in
either level, and a reorder after the tree changes neither the tree nor the
timing of functional paths. Repairing on routed wires alone saves the most,
but the whole padding would then fall to the global-route stage, the lane's
ECO rounds (which route the whole level again) and the top's finishing-stage
hold ECO, and the effect on setup and congestion was not estimated. The
routed stages would also size shared chains for their neediest load, as the
tree stage did, so the saving is an upper figure. A 5 ps tree-stage margin
keeps the tree stage's repair and leaves about 2% of the lane's chains to the
routed stages.

Not measured
------------

- No layout was rebuilt with any of these changes. Every saving is an
  estimate from R24's paths.
- Removing buffers was modelled by subtracting their delay. The wire that
  would replace them and the change of load on the driver were left out.
- The port classes were not timed flat across the hierarchy, where the
  lanes' spine hops have a common clock path up to the lane pins.
- Setup, slew and congestion were not estimated for any change.
- R22's top tree-stage count could not be checked, since its database is no
  longer kept.
