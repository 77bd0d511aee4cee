Top placement (run P4)
======================

The top was synthesized with the four lanes as hardened blocks (the abstract
and Liberty views written from the lane of run P3) and taken through the
floorplan, the power grid and placement. The die is 702.00 x 140.40 um, 5:1,
with the lanes in a row, 10.8 um channels, caps of 63.50 um and a north strip
of 12.96 um.

The first early sign-off run on this floorplan failed the tap rule::

    fail tapped_rows: 14.227 % (at most 2), of the rows lie over 30 um from a tap, as a row at (201.204, 1.08)

The floorplan kept no cells in the plain channels between lanes and took
their taps out, but left the rows. The rows in the channels are now removed
with their taps. A first version of that change also removed row pieces of
the north strip above the channels, which left their end caps off the rails::

    [ERROR PSM-0069] Check connectivity failed on VDD.

Limiting the removal to the channels' height fixed it. The same early run
also noted a false path inside one clock: the hold exception on the
synchronizers' first stages covered their synchronous reset, which comes from
their own clock. The crossing bounds now start only from the other clock.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
   * - inputs
     - +85.3
     - 0
   * - outputs
     - +208.4
     - 0
   * - macros and lanes
     - +146.2
     - 0
   * - registers
     - +146.2
     - 0

The top has 24,968 cells of its own after synthesis and 28,777 after
placement, with 14.3% SLVT cells. Its utilization, counted with the lanes, is
80.1%, and the west cap holds the FIFO, parser, header queue, factor processor
and generator at a high density, which routing will test. The early sign-off
run on this database passed lock, placement, sdc, constrained and exceptions.

Not checked: hold, routing, and paths inside the lanes, which the lanes'
Liberty view hides.

.. image:: kura_tes_place.png

The picture shows macros and lanes in dark grey, the input FIFO (blue),
parser (orange), header queue (brown), factor processor (pink), generator
(olive), distributor (teal) and output buffer (red).
