Clock-path slew, runs R44 to R47
================================

The SDC holds every pin that a clock reaches to 50 ps
(``set_max_transition -clock_path 50``), the specification's limit on clock
nets. The flow and sign-off never judged that limit on the routed trees. On a
propagated tree the timer's own rule report holds the tree's pins to the
90 ps of data nets: probe Q28, on R44's lane tree, listed the root buffer's
input against a limit of 90 ps. Sign-off's clock slew figure reads only the
registers' and SRAMs' clock pins at TT (23.8 ps in the lane, 22.7 ps at the
top in R43). The tree builder sizes its branch buffers for its own slew
target, and the finishing stage split or upsized a clock net only above
80 ps.

The new own check ``make electrical`` reads each level's final netlist and
SPEF in a session of its own for each mode and corner, with the SDC as
sign-off reads it and the SEQ copies. It takes the timer's slew,
capacitance and fanout misses and adds every pin or clock port that a clock
reaches whose slew is over the SDC's clock-path limit, which it reads from
the SDC itself.

R44: the design of R43
----------------------

Run R44 built commit 8b37900 (R43's design) from a fresh clone into an empty
folder with ``make top-final`` at eight stage threads. Its finishing stages
read what R43's did: setup +3.9 ps at SS and hold +11.7 ps at SS and +4.4 ps
at FF in the lane, and +12.1, +10.6 and +8.3 ps at the top. ``make
electrical`` on its final databases failed at both levels, with the same
pins and figures in both modes:

.. list-table:: Clock-path pins over 50 ps, R44
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
     - Worst pin at SS
   * - ``kura_lane``
     - 103
     - 39
     - 23
     - ``clkbuf_4_9_0_u_gather.g_queue[2].u_queue_gate.gated_clk/A``,
       73.77 ps (68.91 ps at TT, 69.89 ps at FF)
   * - ``kura_tes``
     - 63
     - 16
     - 12
     - ``clkbuf_leaf_7_gclk_east_tap_net/A``, 66.93 ps (61.52 ps at TT,
       61.80 ps at FF)

No capacitance or fanout miss was found, and no data pin was over 90 ps. At
SS the lane's 103 were the inputs of 44 compute-clock leaf buffers, 29
branch buffers behind the gather queue gates, 16 register-tree leaf
buffers, two buffers behind the result entry gates and four other branch
buffers, two of the drivers themselves, the four bank gates' clock inputs,
and the ``gclk`` port with its loads. The SDC drives the port through a
``BUFx4``, and it fed two ``BUFx16f``, one of them halfway to a far load
(52.6 ps at the port). The top's 63 were mostly leaf buffer inputs under the
west tap (37) and the east tap (11), with strip repeaters, balance buffers
and the FIFO's write gate.

Trials C1 and C2
----------------

Both trials ran the lane's finishing stage alone on copies of R44's
databases, at four stage threads.

- C1 split ``BUFx24`` nets and upsized buffer drivers at 45 ps, as the stage
  did at 80 ps before. It left 29 pins over at SS (worst 58.0 ps), 5 at TT
  and 4 at FF. Splits ran before the upsizing, so a driver that reached
  ``BUFx24`` stayed unsplit. A gate's net grew slower when its first buffer
  was upsized, and the split nets' leaves read 54.5 ps once routed.
- C2 aimed at 40 ps, alternated splits and upsizing in up to four passes,
  gave the clock gates a ladder of their own, buffered the ``gclk`` port
  beside its pin and ran a second round on the extracted wires. Its first
  attempt stopped on a legalizer failure (DPL-0033), since an upsized bank
  gate is fixed in place and overlapped a tap cell. With such gates freed,
  it left 9 pins over at SS (worst 70.5 ps, an ``ICGx2`` that fed a split
  pair, whose second input the timer did not see on the old wires) and none
  at TT or FF. Its final extraction read hold -3.5 ps at FF in the result
  unit, since the second round's clock edits were routed only after its hold
  repair.

Commit b01089d therefore upsizes a split net's feed driver with the split,
and adds a third round that makes no clock edit. Run R45, a clean build of
the commit before it (8b8d5f3), was stopped in the lane's placement once C2
showed the hold miss.

R46 and R47
-----------

R46 continued R44's build at commit b01089d. The stages up to the
threshold-voltage swaps read no file that the commit changed, so ``make
signoff`` ran in R44's clone with the two stage-setting files dated before
R44's databases, and only the lane's finishing stage and what follows it
ran again. Its first two rounds ran as planned: the first buffered the
``gclk`` port, split 14 nets and upsized 37 drivers besides the splits'
feeds, the second split 4 more nets and upsized 8 more drivers, and the
second's extracted wires read no setup, hold or slew miss in the flow's own
count, which leaves the clock-path limit out. The
third round had nothing to mend, and its setup repair stopped on RSZ-0074
(``Failed to build tree from global routes``) in the incremental route.
Commit d25ab5e runs the last round only when the round before left a miss.
R47 continued R44's build at that commit in the same way.

The lane's finishing stage in R47 skipped its third round (worst slack
+5.8 ps after the second) and read setup +12.3 ps at SS and hold +24.8 ps at
SS and +5.8 ps at FF, with no slew or capacitance miss in the flow's count.
``make electrical`` on it left 3 clock-path pins over 50 ps at SS in each
mode and none at TT or FF:

.. code-block:: text

    slew/func/SS: 3 pins over; worst clkbuf_0_u_result.g_entry[1].entry_clk_split/A 50.8319 (at most 50.0000),
      clkbuf_0_u_result.g_entry[1].entry_clk/A 50.5703 (at most 50.0000); 3 on clock paths
    slew/func/TT: 0 pins over
    slew/func/FF: 0 pins over

The three are the net behind the result entry gate 1, which the second round
split. The split moved the gate from ``ICGx2`` to ``ICGx3``, and it drives
the two ``BUFx24`` at 50.8 ps.

The lane's sign-off on R47 failed on routing, DRC and LVS: 11 wires of the
database were missing from the GDS, and the routing check counted 13,974
minimum-area faults on M2. The skipped round had extracted the wires after
the second round's route, and the database written after an extraction has
lost the router's patches, as in run R21. Commit 5ccb04a therefore goes back
to two rounds at both levels and ends every later round with a detailed
route. Its first two rounds are those of R47.

Trial C3 ran commit 5ccb04a's ``make signoff-lane`` in a fresh clone whose
build folder held copies of R44's lane databases up to the finishing stage.
Its final netlist equals R47's lane netlist, and its SPEF equals R47's apart
from the date line, so ``make electrical`` reads the same 3 pins at SS. Its
sign-off SO86 passed:

.. list-table:: The lane before and after the repair
   :header-rows: 1

   * - Figure
     - R43 (SO81)
     - C3 (SO86)
   * - Sign-off
     - PASS, 28 checks
     - PASS, 28 checks
   * - Setup, hold
     - +4.2 ps, +5.5 ps
     - +10.6 ps, +7.9 ps
   * - Clock skew, latency, clock-pin slew at TT
     - 69.4 ps, 337.0 ps, 23.8 ps
     - 55.5 ps, 344.0 ps, 23.8 ps
   * - Power on the workload, IR drop
     - 19.68 mW, 0.54%
     - 19.82 mW, 0.46%
   * - Clock-path pins over 50 ps at SS, TT, FF (``make electrical``)
     - 103, 39, 23 (on R44)
     - 3, 0, 0

Sign-off's own electrical check passed on both, since it does not apply the
SDC's clock-path limit to the tree.

Not done in this record: the top on this flow. R47 was rebuilding the top
from synthesis on views of the repaired lane (the same netlist and SPEF as
C3's), with commit d25ab5e's finishing stage, when it was stopped, so it
gave no top result. The clean runs R48 and R49 follow in their own record.
