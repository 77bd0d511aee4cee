Release run R32 of release 1.2, second build R33
================================================

Run R32 is the release run of release 1.2, commit a1952ce. It built both
levels from a clean checkout in one uninterrupted ``make signoff``, then ran
``signoff run --release`` at both levels, ``make handoff`` and ``make
pictures``. Run R33 built both levels to GDS from a second clean checkout of
the same commit, side by side on the same machine. Both levels signed off
with their power goals met.

How it ran
----------

- Two fresh clones of a1952ce, each with ``build`` a link to an empty
  folder, eight stage threads and ``-j 6`` for each sign-off, as the
  Makefile pins them. Nothing was stopped, restarted or touched during
  either run. R32 shared the machine with run X4's top build (to 06:22)
  and its checks, SO49 and flat timing (to about 06:45); R33 started when
  X4's build ended, and a CI run of 5812b51 shared the hand-off's last
  15 minutes.
- 05:55:02: ``make signoff`` (R32) started.
- 06:23:45: ``make lane-final top-final`` (R33) started.
- 06:58: R32's lane GDS (1 h 3 min). 07:10:33: lane sign-off SO50 done.
  07:10:33 to 07:24:16: ``signoff run signoff/kura_lane.toml --release``
  (SO51), with its own ``--out``.
- 07:40:55: R32's top GDS. 08:05:44: R33 ended with exit status 0.
- 08:14:46: top sign-off SO52 done with exit status 0; ``signoff run
  signoff/kura_tes.toml --release`` (SO53) started beside the own checks,
  with its own ``--out``.
- 08:33:14: ``make signoff`` ended with exit status 0 after 2 h 38 min,
  every line of ``make signoff-summary`` PASS. 08:48:23: SO53 ended with
  exit status 0. 08:33 to 09:01:52: ``make handoff`` (exit status 0), then
  ``make pictures`` (09:02:16).

The only changes to R32's clone are ``runs/signoff.csv``, which the two
``--record`` runs wrote, and the top's route picture (the lane's came out
byte-identical to R30's); both are copied into the project.

``make handoff`` wrote every hand-off item: the eight SDCs (two modes, SS
and FF, both levels) read back with PASS; every register has a clock in
both modes (4,989 at the top); and ``make view-outputs`` passes, the largest
excess 0.5 ps on the top's ``out_*`` setup at SS (893.0 ps on the view
against 893.5 ps flat), at its tolerance, then -0.1 ps on a lane's earliest
output at SS.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - SO50
     - ``kura_lane``, ``--record``
     - SIGNOFF PASS, 28 checks (goals: die area, power 19.80 mW against
       22.0 mW); not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   * - SO51
     - ``kura_lane``, ``--release``
     - SIGNOFF PASS, 29 checks (record among them: 18 of 18 figures); not
       applicable: frozen, antenna, rebuilt, levels, faults
   * - SO52
     - ``kura_tes``, ``--record``
     - SIGNOFF PASS, 29 checks, among them the goals (workload 11.42 against
       16.4 cycles a point, die area 98,561 um2, power 101.32 mW against
       125.0 mW) and levels (the lane's SO50 PASS); not applicable: frozen,
       antenna, rebuilt, faults, record
   * - SO53
     - ``kura_tes``, ``--release``
     - SIGNOFF PASS, 30 checks (record among them: 19 of 19 figures); not
       applicable: frozen, antenna, rebuilt, faults

Every figure of SO50 equals SO45's (release attempt R30) but the bench's
simulation time, as R32's lane is byte-identical to R30's: its netlist and
DEF, and so its views. The mutants that survive are the seven of release
1.1 (record of the function checks).

The top's three fixes
---------------------

Commit a1952ce mends the three items that failed at the top in R30 (record
of release attempt R30). Its top was first built on R30's lane in run X4,
whose netlist and DEF R32's top equals byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - R30 (SO47, flat timing)
     - R32
   * - Setup into the lanes' scan inputs
     - -2.0 ps at lane 3's ``scan_in[10]`` (SO47); -38.6 ps flat
     - sign-off's worst setup +17.5 ps at SS (SO52), from ``out_ready``
       into the output buffer; flat timing +18.0 ps at SS, register to
       register, and the top's paths into lane 3 +54.8 ps
   * - Static drop at the top
     - 2.87% on VSS, on the north strip's rail at y = 129.6 um
     - 0.43% on VSS and 0.36% on VDD (SO52), at lane 2's and lane 0's
       pins
   * - Lanes' clock pins, flat timing
     - 26.6 ps apart at SS, 19.4 ps at FF
     - 4.7 ps apart at SS, 2.8 ps at FF

- The scan input stage: the top's RTL registers each lane chain's scan input
  beside the scan ports (``scan_in_stage``), and the stitching ties each
  stage's scan input to its data input and leaves it out of the top's
  chains (56 stages listed in the stitching report). A stage added by
  script after synthesis failed equivalence at the 56 lane scan inputs (run
  X3), so it is in the RTL, where equiv and rtl compare it as a register.
  The function checks at the top passed on the changed RTL (bench, mutants
  with the same survivors, coverage).
- The tap halo: rows and taps keep 2.43 um from a macro in y, one row more
  than the grid's 2.16 um, over which the M5 straps stop.
- The lane tree's spacing rule: ``lane_tree_spacing``, four times the
  spacing on M6 and M7, on the trunk, feed and pair nets.

Own checks
----------

``make signoff-summary`` of R32: every line PASS: clock_layers (93.7% of the
lane's trunk wire on M5 and M6, 92.2% of the top's on M6 and M7),
flow_check and floorplan_check at both levels, four_state, scan_sim (14
and 67 chains shifted through, the lane chains at the top with their input
stages), flat_timing, hier_clock, lane_inputs, slvt_share (9.8% and 10.6%)
and utilization_check (61.1% and 80.8%).

.. list-table::
   :header-rows: 1

   * - Check
     - R32
   * - ``make flat-timing``
     - PASS. Setup +18.0 ps at SS, register to register at
       ``u_lane0/u_gather.load_v[15]``; hold +13.5 ps at SS and +3.3 ps at
       FF, the latter from ``out_ready`` (minimum input delay 0 ps) into the
       output register of ``out_data[230]``. The lanes' clock pins lie within
       4.7 ps at SS and 2.8 ps at FF
   * - ``make hier-clock``
     - PASS. gclk skew 83.9 ps at SS (416.8 to 500.7 ps) and 53.4 ps at FF;
       sclk 42.1 and 24.8 ps; insertion 500.7 ps (limits 100 and 600 ps)
   * - ``make lane-inputs``
     - PASS: the views read hold below flat at every lane input, by 6.2 to
       14.1 ps at SS and 3.1 to 8.7 ps at FF

Hops between the levels in flat timing (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - top into the lanes
     - +54.8
     - +114.5
     - +42.3
   * - lane into the next lane
     - +140.1
     - +214.4
     - +107.8
   * - lanes into the top
     - +229.7
     - +64.2
     - +35.9
   * - whole block, ports included
     - +18.0
     - +13.5
     - +3.3

The top's clock skew at sign-off rose to 83.9 ps at SS (SO52) from 64.3 ps
in R30, within the 100 ps limit. Its latest port register is now the stage
flop of ``scan_in[45]``, at 500.7 ps against a mean of 458.2 ps (port skew
42.4 ps, limit 55.6 ps); the cause of the wider spread was not looked into.

A probe session with sign-off's TT libraries and parasitics (probe Q26)
read every input pin on a clock net: 27 of the top's 5,686 and 10 of the
lane's 7,482 are over 50 ps, the worst 78.8 ps at the inputs of the top's
east register tree's leaf buffers and 54.6 ps at a leaf buffer of the lane's
result entries. Sign-off judges the 50 ps at the registers' and SRAMs'
clock pins (29.6 ps at the top, 32.5 ps in the lane) and holds the other
clock pins to the 90 ps of data nets. No own check covers them; the README
lists it as open.

Repeatability
-------------

R32's lane equals R30's (the release attempt of fea77ed) in its final
netlist and DEF, and R32's top equals run X4's. R33 equals R32 at both
levels: final netlists and DEFs byte for byte, SPEF apart from the date
line, and GDS apart from time-stamp records (179 of 8,097,924 records in
the lane, 229 of 15,610,996 at the top).

SRAM clock gates
----------------

Each gated SRAM clock net of the top at SS on R32's final databases and
parasitics (the flow's corner libraries, probe Q27), with the slew at
the gate's own output; the lane's are those of R30 (record of release
attempt R30), whose lane R32 equals. Insertion counts from the top's clock
ports.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Clock
     - Driver
     - Slew at the pin
     - Insertion, SS and FF
   * - ``u_header_queue.u_ram.u_macro/clk``
     - gclk
     - BUFx16f
     - 24.7 ps
     - 457.2 and 277.5 ps
   * - ``u_input_fifo.u_ram.g_slice[0..3].u_macro/wclk``
     - sclk
     - BUFx12f
     - 28.8 to 33.7 ps
     - 401.8 to 403.3 and 242.8 to 244.5 ps
   * - ``u_input_fifo.u_ram.g_slice[0..3].u_macro/rclk``
     - gclk
     - BUFx12f, BUFx16f (slice 1)
     - 29.4 to 32.2 ps
     - 445.1 to 446.3 and 272.3 to 273.9 ps
   * - ``u_output_buffer.u_out_ram.u_high_half/clk``
     - gclk
     - BUFx16f
     - 22.7 ps
     - 443.2 and 263.8 ps
   * - ``u_output_buffer.u_out_ram.u_low_half/clk``
     - gclk
     - BUFx16f
     - 23.9 ps
     - 447.4 and 265.9 ps

The gates' outputs: header queue 55.5 ps, FIFO read 40.7 ps, FIFO write
42.0 ps, output macros 41.1 and 46.5 ps. The header queue's gate output is
over the 50 ps that the specification sets on clock nets; a session with
sign-off's own libraries, parasitics and constraints (SO49's) reads the same
55.5 ps. Sign-off's clock check, at the clock pins, passes.
