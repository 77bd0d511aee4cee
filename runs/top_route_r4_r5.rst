Top to GDS (runs R4, T1 and R5)
===============================

Run R4: the first top to GDS
----------------------------

Run R4 placed the top with the input pins spread over the whole west edge (on
M6 beside the FIFO block), the FIFO block two halos off the header queue, the
reset pins' bound ending on the synchronizers, and each top chain ending on a
stage flop at its scan pin. It built the planned tree on lane views written
from a routed lane, then routed, took three ECO rounds, filled and streamed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, SS
     - Worst hold
     - Slew misses
   * - tree, repaired
     - -22.8 ps (``in_data`` to the input registers)
     - -16.3 ps at FF (output buffer, behind its clock gates)
     - 24
   * - global route, repaired (no overflow)
     - -2.9 ps
     - +9.7 ps at FF
     - 19
   * - detailed route (0 markers, 7 min 18 s on 10 threads)
     - -7.7 ps
     - -8.9 ps at SS
     - 13
   * - after ECO round 1 (full route again)
     - -143.6 ps
     - -21.5 ps at FF
     - 72
   * - final, after round 3
     - -144.5 ps
     - +5.4 ps at FF
     - 78

The input registers gathered below the FIFO block while a third of the pins
sat beside it, so after each round's new route those paths ran 30 um or more
with hold buffers on them: the capture register is clocked 97 ps before the
input delay's reference once the derates act on a 372 ps sclk latency. Each
ECO round routed the whole top again and made the input paths worse, from
-7.7 ps to -143.6 ps. The lanes' clock pins came out at 180.3 to 182.4 ps
with the top's registers 363.1 ps later, against the lane's own mean
insertion of 357.7 ps.

Sign-off of R4 (``--only timing,layout,decks``) failed ``slack`` on those
input paths, and in shift mode on the reset pins' bound (fixed in the SDC: it
now holds in func mode only); ``electrical`` on 78 slew pins at SS (hold
buffers driving long wires, a FIFO macro's read clock at 125 ps) and one clock
buffer driving 25 loads; and ``macros``, since R4's netlist came from a top
synthesis that still read 12-chain lane views: the top joined only 12 of
each lane's 14 scan bits. The hierarchy checks found the same mismatch at
link. ``crossings`` failed on entries that did not yet name the reset
sequencer's handshake and the FIFO's open flag; after they were listed it
passed on R4's netlist.

Run T1: the pin plan, judged at global route
--------------------------------------------

T1 put the 257 input pins below and above the FIFO block only, alternately on
M4 and M6, and took R4's netlist through placement, the tree and global
route. After global-route repair: setup +19.4 ps and hold +17.3 ps at SS,
+10.0 ps hold at FF, no overflow, 19 slew misses. The input paths no longer
appear among the worst. T1 was stopped there for run R5.

Run R5: the top resynthesized on the routed lane's views
--------------------------------------------------------

R5 synthesized the top again on the routed lane's views (14 scan bits a
lane), placed it with T1's pin plan, built the planned tree (SRAM clock pins
on their own buffers beside their leaves' drivers), routed it and took no ECO
round. Stages ran with twelve threads at commit d9f3574 and the tree script
of f63a7c4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, SS
     - Worst hold
     - Slew misses
   * - tree, repaired (6,969 hold buffers)
     - -41.5 ps (the sclk chain's stage flop)
     - -14.6 ps at FF
     - 9
   * - global route, repaired (no overflow)
     - +16.0 ps
     - +17.0 ps at SS, +10.0 ps at FF
     - 8
   * - final (detailed route with 0 markers in 6 min 50 s, fill)
     - +14.6 ps
     - +12.6 ps at SS, +4.9 ps at FF
     - not counted

The lanes' clock pins came out at 163.9 to 165.7 ps, with the top's registers
365.5 ps later against the lane's mean insertion of 357.7 ps. Both figures
moved in routing. At sign-off the lane's registers averaged 340.7 ps behind
its pin, and the routed top's registers came 46.5 ps and its lane pins
55.8 ps earlier than the tree stage's estimates, which left the lanes'
registers 33.8 ps ahead of the top's (484 against 450 ps at SS across the
hierarchy).

Sign-off of R5 (run SO3, the whole run, ``--record``) ended SIGNOFF FAIL with
25 checks passing: slack at every corner and mode (setup +24.5 ps, hold +6.4
ps), DRC, LVS, equivalence, gate-level simulation, crossings, clocks but one
item, the lane level and the rest. It failed:

- ``ir``: 3.0% static drop (21 mV) at the input FIFO's register-file macros
  by the west edge, limit 1.0%;
- ``clocks``: ``port_skew/func/SS/sclk``, 48.7 ps between ``in_ready``'s
  register and the sclk mean, limit 45.5 ps;
- ``electrical``: 10 pins over 90 ps at SS, worst the FIFO port clock gate's
  output (ICGx1) at 170 ps into its tree's root buffer, which the tree
  builder had put 45 um from the gate towards its registers, whose centre
  lay 73 um off. Eight of the misses were on hold buffers' pins and loads.

The goal ``bench_cycles_per_point`` stays open on its pending row. Three
earlier starts of SO3 were stopped to mend the SDC in shift mode (the reset
pins' 909 ps bound against a 3 ns tester delay, missed by 2.8 ns, and the
crossing bounds that also took the reset pins) and the crossing list (the
read pointer's top bit
was not merged with its Gray bit in this synthesis).

The project's own checks on R5 with the lane of R3: flat timing at SS passes
(setup +14.6 ps, hold +1.6 ps, lane-to-lane hold +158.3 ps or more, lane
clock pin spread 3.5 ps) and at FF fails at one port (hold -7.9 ps at
``scan_out[66]``, against a port reference averaged over both levels); skew
across the hierarchy fails at SS (gclk 117.3 ps) and passes at FF; SLVT
share 12.2%; utilization 81.0% with the lanes and channels of 10.8 um; clock
wire on M6-M7 83.7% (miss); the shift simulation passes through all 67 chains (the four lanes' 56 and the top's 11) on R5's and R3's final netlists.

A stage-dependency mistake after SO3 started the top's flow again from
synthesis on a newer SDC; it was stopped at global route. It rewrote the
top's synthesis netlist and tree databases in the build folder, but not the
routed and final databases of R5 that sign-off judged.
