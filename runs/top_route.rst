Top clock tree and global route (run R2)
========================================

Run R2 took a top placement of 21:33 (an older lane netlist, with views
written from a routed copy of it) through the top's clock tree and repair,
then global routing. The tree is the planned one: the SRAM clock pins on the
register tree, a balanced tree in the north strip that puts all four lane
clock pins at 154.1 to 155.9 ps, and trunks with repeaters every 80 um feeding
one tap per cap and per 80 um of strip. At placement it gave gclk 427 to
471 ps (44 ps of skew) and sclk 335 to 366 ps (31 ps), where the stock tree
had given 250 to 436 ps.

After repair (5,710 hold buffers) setup missed by 127.7 ps at SS (TNS
-863 ps), every large miss on a reset pin's max-delay path. The reset pins'
input delay counts from the mean clock arrival, about 494 ps after the tree,
so a 909 ps bound that ignores clock latency cannot be met; the constraint
must change. The worst ordinary gclk path was -18.7 ps. Hold was -12.4 ps at
SS and -0.3 ps at FF.

Global routing then failed::

    [ERROR GRT-0116] Global routing finished with congestion.
    M2  ... 1556    M3 ... 1008    M4 ... 1920    M5 ... 612    M6 ... 1308    M7 ... 624

The 7,028 overflows sit at the west edge (below 60 um, within 12 um of the
edge), on ``in_data``, the FIFO's write data and the header queue's nets: the
257 input pins are squeezed into the stretch of the west edge below the FIFO
block. The fix is in the floorplan: spread the input pins over the whole west
edge and move the FIFO block's pin channel to face them. The top's 80.1%
utilization in the west cap adds to it. No detailed route or GDS of the top
exists yet.

A trial after this run, with the FIFO macros abutting the header queue and
each other, overflowed global routing at the queue's corner, so the floorplan
keeps halos between them.
