Lane clock tree and routing (run R1)
====================================

Run R1 took the lane placement of 22:16 (P2b, +41.6 ps placed) through the
project's clock tree, routing and finishing stages (``make lane-final``) at
commit 22de2e9's scripts. The scan chains were stitched by location in the
clock-tree stage. The tree hangs the SRAM clock pins on the register tree and
runs its trunks on M5 and M6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Skew SS / FF (ps)
     - Insertion SS (ps)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS SS / FF (ps)
   * - tree, before repair
     - 72.3 / 57.8
     - 371
     - -104 / -411
     - -90 / -73
   * - tree, after repair
     - 71.8 / 55.5
     - 368
     - +7.8 / 0
     - met / -1.0
   * - global route, after repair
     - 78.1 / 51.1
     - 381
     - +4.0 / 0
     - +5.6 / +3.7
   * - extracted, after fill
     -
     -
     - -1.6 / -1.6
     - -0.6 / +0.6

Repair added 2,501 hold buffers (3.9% of the area). Global routing had no
overflow and 388 mm of wire. Detailed routing took 26.5 minutes and left two
markers, both at the seam between two stacked banks::

    violation type: Metal Spacing
        srcs: inst:g_bank\[2\].u_bank.u_ram net:g_bank\[3\].u_bank.read_data\[0\]
        bbox = (78.4080, 43.1040) - (78.4320, 43.1520) on Layer M4

The north bank's lowest M4 pin sits on the abutment with the south bank, so
the floorplan needs a small gap between stacked banks. The final report
reads::

    SS  worst setup slack     -1.6 ps  tns       -1.6 ps  worst hold slack     -0.6 ps
    FF  worst setup slack    240.2 ps  tns        0.0 ps  worst hold slack      0.6 ps

90.6% of the clock wire above the leaf buffers lies on M5 and M6 after
detailed routing (95.9% at global route), just above the 90% target. 97
data nets still break the 90 ps slew limit at SS after extraction (up to
125 ps, partly on the ``scan_en`` tree). The scan shift simulation passed
through all 12 chains on the final netlist, and failed as it should with one
scan input tied low (chain 7, 196 wrong bits).

A trial ECO on this route with an incremental global route kept no guides
for the untouched nets, and the detailed router stopped on them, so an ECO
round routes the whole level again.

Open from this run: the two bank-seam markers, the slew misses, the last
1.6 ps of setup and 0.6 ps of hold, the chains' length (526 to 527 flops,
above the 500 limit, because the interface then gave the lane only 12
chains; it now gives 14),
and the lane views, which are still written from the placed database.
