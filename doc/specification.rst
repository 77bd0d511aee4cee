Kura-TES specification
======================

Kura-TES tessellates the domain of each incoming patch and evaluates every
domain point's attributes as a cubic Bézier sum. Patches arrive on one 256-bit
stream on ``sclk``. Points leave in generator order on one 256-bit stream on
``gclk``. The block is built for ASAP7 at ``gclk`` 0.9 GHz (1,111 ps) under the
long-life derates.

The ports, the stream formats and the reset behaviour seen from outside are
given in the interface description (Kura-TES interface). This page gives the
arithmetic, the units and their internal interfaces, the floorplan and the
clocking. The reference model in ``model/`` follows this page bit for bit.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Top
     - ``kura_tes``
     - 1
     - 15,000
     - 4 ``fakeregfile_64x64``, 1 ``fakeram7_64x256``, 2 ``fakeram_256x128``
   * - Partition
     - ``kura_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 27,000
     - 4 ``fakeram_256x64``

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``tes_input_fifo``
     - sclk to gclk
     - 64 x 256 two-clock FIFO in four ``fakeregfile_64x64``, Gray pointers
       through two-flop synchronizers
   * - ``tes_parser``
     - gclk
     - splits beats into configuration packets, headers and control-point
       beats, culls, requests lane storage, forwards fill beats, finds each
       edge's canonical end and writes the header entry
   * - ``tes_header_queue``
     - gclk
     - 64-entry queue of header entries in one ``fakeram7_64x256``
   * - ``tes_factor_proc``
     - gclk
     - turns the six factors into segment counts and step lengths
   * - ``tes_domain_gen``
     - gclk
     - emits the patch's domain points in generator order, at most one a cycle
   * - ``tes_distributor``
     - gclk
     - allocates and frees lane storage, broadcasts fill beats, sends points
       to the lanes in turn with their output slots, holds all credits
   * - ``kura_lane``
     - gclk
     - stores control points, computes weights and accumulates the sums
   * - ``tes_output_buffer``
     - gclk
     - 256-beat in-order reorder buffer in two ``fakeram_256x128``
   * - ``tes_reset_ctrl``
     - both
     - reset synchronizers, reset sequence and FIFO flush

The lane holds ``lane_fill``, ``lane_bank_ram`` (four), ``lane_gather``,
``lane_weights``, ``lane_fma`` (``NUM_FMA``), ``lane_combine`` and
``lane_result``. Both levels share ``tes_pkg``. Every SRAM, clock gate and
synchronizer is instantiated only through its wrapper: ``tes_fifo_ram``,
``tes_header_ram``, ``tes_out_ram``, ``lane_bank_ram``, ``tes_clock_gate``
and ``tes_sync``.

Number formats
--------------

Domain coordinates are unsigned Q1.16 numbers of 17 bits, so 1.0 is 65,536.
A triangle's third coordinate is w = 65,536 - u - v.

Multiply and add are IEEE binary32 operations, never fused. These rules hold
for every floating-point operation of the block, the rounding of each weight
to FP32 included:

* A denormal input is taken as a zero of the same sign.
* The exact result is rounded to nearest even at 24 significant bits with an
  unbounded exponent. If the rounded magnitude is below 2^-126 the result is a
  zero of the result's sign. If it is 2^128 or more the result is an infinity.
* An exact zero sum is +0, except that (-0) + (-0) is -0. A zero product
  has the exclusive OR of the signs.
* Every NaN result is the canonical quiet NaN, 0x7FC00000. Infinity minus
  infinity and zero times infinity give NaN.

Factor processing
-----------------

A patch carries six FP32 factors. For a quad, factors 0 to 3 belong to
outer edges 0 to 3, factor 4 to the inner u direction and factor 5 to the
inner v direction. For a triangle, factors 0 to 2 belong to outer edges 0 to
2, factor 3 is the inner factor, and factors 4 and 5 are ignored.

Each factor is clamped to the mode's range and quantized to 8 fraction bits
by truncation (F8 = floor(f x 256)). A NaN, zero or negative inner factor,
and any factor below the range, takes the range's minimum. Infinity takes
the maximum.

.. list-table::
   :header-rows: 1

   * - Mode
     - Code
     - Range
     - Segment count n
   * - integer
     - 0
     - 1 to 64
     - ceil(F8 / 256)
   * - power of two
     - 1
     - 1 to 64
     - smallest power of two not below ceil(F8 / 256)
   * - fractional-odd
     - 2
     - 1 to 63
     - smallest odd integer not below F8 / 256
   * - fractional-even
     - 3
     - 2 to 64
     - smallest even integer not below F8 / 256

The step length is L = floor(2^24 / F), where F = F8 in the fractional modes
and F = 256 n in the integer and power-of-two modes. L lies between 1,024
and 65,536.

Step positions t(0) to t(n) are symmetric about the middle by construction,
so an edge gives the same positions from either end. With h = floor(n / 2):

* t(i) = i L for i < h.
* t(h) = 32,768 for even n, and 32,768 - floor(L / 2) for odd n.
* t(i) = 65,536 - t(n - i) for i > h.

With n = 1 this gives t(0) = 0 and t(1) = 65,536. In the fractional modes the
two segments next to the middle (or next to the middle segment for odd n)
take up the fraction. An integer factor gives equal steps up to the rounding
of L.

Culling
-------

The parser culls a patch at its header beat when an outer factor that the
domain uses is NaN or not above zero, or when the header's domain bit differs
from the configured domain. A culled patch gets no storage and no header
entry. Its control-point beats are counted, read and dropped, and it emits no
point.

A denormal factor counts as a zero of its sign, as in every other
floating-point operation of the block. A denormal outer factor therefore culls
the patch, and a denormal inner factor takes the range's minimum.

Domain points
-------------

Quad control points are numbered 4 j + i, where i runs along u and j along v.
Triangle control points are numbered in this order of (i, j, k) exponents of
(u, v, w): (3,0,0), (2,1,0), (1,2,0), (0,3,0), (2,0,1), (1,1,1), (0,2,1),
(1,0,2), (0,1,2), (0,0,3).

.. list-table:: Edges, in the patch's own direction
   :header-rows: 1

   * - Domain
     - Edge
     - Control points, start to end
     - (u, v) at step position t
   * - quad
     - 0
     - 0, 1, 2, 3
     - (t, 0)
   * - quad
     - 1
     - 3, 7, 11, 15
     - (65,536, t)
   * - quad
     - 2
     - 15, 14, 13, 12
     - (65,536 - t, 65,536)
   * - quad
     - 3
     - 12, 8, 4, 0
     - (0, 65,536 - t)
   * - triangle
     - 0
     - 0, 1, 2, 3
     - (65,536 - t, t)
   * - triangle
     - 1
     - 3, 6, 8, 9
     - (0, 65,536 - t)
   * - triangle
     - 2
     - 9, 7, 4, 0
     - (t, 0)

The generator emits a patch's points in this order, numbering them from 0:

1. For each edge e in turn, the points t(0) to t(n_e - 1) of that edge. Each
   corner therefore appears once, as the start of an edge.
2. Quads: the inner points (t_u(i), t_v(j)) for j = 1 to n_v - 1 and, within
   each j, i = 1 to n_u - 1, with the inner u and v step tables.
3. Triangles: the inner points (u, v) = (t(i), t(j)) for j = 1 to n - 2 and,
   within each j, i = 1 to n - 1 - j, with the inner step table.

A quad with every factor at 8 has 32 edge points and 49 inner points. A
triangle at factor 1 has three points, its corners.

Shared edges
------------

Two patches share an edge when they use the same partitioning mode, the same
factor on that edge and the same position control points (attribute 0) along
it, in either direction. A point of a shared edge then has a bit-identical
position from both patches, whatever their orientations, domains, attribute
counts and later attributes. If the two patches also have the same attribute
count and the same control points along the edge in every attribute, every
attribute of the point is bit-identical. Three rules give that.

* Positions are symmetric, so both patches generate the same points.
* Weights are exact in fixed point and rounded once, and B_k(1 - t) equals
  B_(3-k)(t) exactly, so each edge control point gets the same weight in
  both patches.
* Only the edge's four control points are accumulated, in one unit and in
  one order that both patches agree on.

The order starts from the edge's canonical end. The parser compares the
edge's control points as they pass, with each vec4 read as an unsigned
128-bit number (bits 127:0 of its half of the beat, w most significant). It
compares the two corner values, and if they are equal the two inner values
(the control point next to the start against the one next to the end). The
first difference decides and the smaller side is the canonical end. If every
pair is equal the edge reads the same both ways and is marked symmetric. A
symmetric edge's point is evaluated from its nearer end, and from the start
when it lies exactly in the middle (2 i = n), which gives the same sum in
both patches because the values read the same both ways.

The position takes its decision from attribute 0 alone, so that no later
attribute can reorder its sum. Attributes 1 to A - 1 take theirs from
attribute 0, then 1, and so on up to A - 1, the first difference deciding.
Each edge of the header entry therefore carries four bits, as the table
shows. An edge point's attribute 0 is accumulated from the end
(``position_reverse``) when ``position_symmetric`` is 0 and
``position_canon_end`` is 1, or when ``position_symmetric`` is 1 and
2 i > n. Its later attributes are accumulated from the end (``reverse``)
under the same rule with ``symmetric`` and ``canon_end``.

.. list-table:: Edge bits of the header entry, one for each edge
   :header-rows: 1

   * - Field
     - Decided from
     - Set when
   * - ``position_canon_end``
     - attribute 0
     - the canonical end is the edge's end corner
   * - ``position_symmetric``
     - attribute 0
     - attribute 0 reads the same both ways
   * - ``canon_end``
     - attributes 0 to A - 1
     - the canonical end is the edge's end corner
   * - ``symmetric``
     - attributes 0 to A - 1
     - every attribute reads the same both ways

Weights
-------

For a quad point the lane first forms the exact axis polynomials of u and of
v as integers scaled by 2^48, with a = u and b = 65,536 - u:

.. list-table::
   :header-rows: 1

   * - k
     - B_k x 2^48
   * - 0
     - b^3
   * - 1
     - 3 a b^2
   * - 2
     - 3 a^2 b
   * - 3
     - a^3

Each is rounded once to FP32 by the rules in "Number formats". The weight of
control point 4 j + i is the FP32 product of B_i(u) and B_j(v).

For a triangle point, the weight of control point (i, j, k) is
c u^i v^j w^k, with c = 6 / (i! j! k!), formed exactly as an integer scaled
by 2^48 and rounded once to FP32 in the same way.

A weight that is exactly zero never reaches an adder. A corner point is
therefore exactly its corner control point (a -0 component comes out as +0),
and an infinite or NaN control point off an edge cannot reach that edge's
points.

Accumulation
------------

Each of the point's A attributes is a vec4 sum over the control points of
the weight times the control point's component, for x, y, z and w. Each
multiply-add unit keeps one running sum for each component, starting at +0,
and adds the rounded product of each term to it in the order below. The
units' sums are then combined in a fixed order: r = s0, then r = r + s1,
then r = r + s2, each rounded.

.. list-table::
   :header-rows: 1

   * - Point
     - NUM_FMA
     - Unit u accumulates, in order
     - Lane cycles per attribute
   * - inner quad
     - 1
     - control points 0 to 15
     - 64
   * - inner quad
     - 2
     - unit 0 the even, unit 1 the odd control points, rising
     - 32
   * - inner quad
     - 3
     - control points u, u + 3, u + 6, and so on
     - 24
   * - inner triangle
     - 1, 2, 3
     - as for quads, over control points 0 to 9
     - 40, 20, 16
   * - edge, any domain
     - any
     - unit 0 only: the edge's four control points, from the start, or from
       the end when ``position_reverse`` (attribute 0) or ``reverse`` (later
       attributes); the other units keep +0
     - 16

The package (``tes_pkg``) sets one multiply-add unit a lane, so with four
lanes an inner quad point with one attribute leaves every 16 cycles. With all
factors at 8, a quad has 32 edge points at 16 lane cycles and 49 inner points
at 64, which averages about 11.3 cycles a point if nothing stalls. The
bench's sustained run prints ``FIGURE cycles_per_point`` over its steady
state, which must be at most 16.4.

Lane storage
------------

Each lane holds 1,024 words of 64 bits in four single-port banks of 256
words. Word w lies in bank (w mod 4) at address (w div 4), so the bank is the
component (x, y, z or w) and the address is a group of four words. A control
point beat holds two control points and fills one group: each bank's word is
{odd control point's component, even control point's component}.

A patch takes 8A groups (quad) or 5A groups (triangle), allocated in a
circular buffer of 256 groups. Control points come attribute by attribute,
so the group of attribute a, pair p is base + a x (8 or 5) + p, modulo 256.

Fill and gather contend for the banks. Gather always wins. Each bank has a
write buffer of four words that drains in any cycle in which gather leaves
that bank free. The distributor sends a fill beat only when every lane has a
free entry in every bank's buffer, counted by credits that each lane returns
as its buffers drain. A point starts gathering only after every fill beat
that reached its lane before the point's command has been written into all
four banks, so gather never reads a word that is still in a write buffer.
A fill beat that reaches the lane in the same cycle as a point's command
counts as reaching it before the command.

Storage is freed in patch order. The distributor records, for each patch
whose last point it has sent, how many points it has sent to each lane by
then. The patch's groups are freed once every lane has reported that many
points done. A lane reports a point done when its last bank read is issued.
A patch abandoned by a flush returns its storage at once.

Output buffer
-------------

The output buffer holds 256 beats. The distributor gives each point
1 + floor(A / 2) consecutive beats (slots, modulo 256) in generator order,
and sends a point only when that many slots are free. Each beat is written as
two halves: the low half (bits 127:0) lives in one ``fakeram_256x128`` and
the high half in the other. A lane returns 2 (1 + floor(A / 2)) half-beats
for each point: the first beat's high half carries the point's fields, the
low half attribute 0, and attribute a (a >= 1) goes to beat (a + 1) div 2,
in the low half for odd a and the high half for even a. When A is even the
last high half is zero.

Each half has a valid flag. The beat at the read pointer is read once both
its halves are valid, and its slot is freed when it leaves on the port. A
write and a read can meet on the single port of a macro. The write wins and
the read waits a cycle, so the result chain never stalls.

Unit interfaces
---------------

Every handshake inside the top is valid and ready, and a transfer happens in
a cycle in which both are high. Field widths come from ``tes_pkg``.

Spine and result chain
~~~~~~~~~~~~~~~~~~~~~~

The spine runs from the distributor through lanes 0 to 3, and the result
chain from lane 0 through lane 3 to the output buffer. Each lane registers
both once and passes them on unchanged, with one exception: a lane puts its
own half-beat onto the result chain in a cycle in which the incoming slot is
empty. Neither has a ready signal.

.. list-table:: Spine fill beat
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``fill_valid``
     - 1
     - a control-point beat for every lane
   * - ``fill_group``
     - 8
     - the group (bank address) it fills
   * - ``fill_data``
     - 256
     - the beat as received

.. list-table:: Spine point command (``point_cmd_t``)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``lane``
     - 2
     - destination lane
   * - ``slot``
     - 8
     - output slot of the point's first beat
   * - ``u``, ``v``
     - 17 each
     - domain point, Q1.16
   * - ``base``
     - 8
     - the patch's first group
   * - ``attr_last``
     - 3
     - A - 1
   * - ``quad``
     - 1
     - 1 for a quad
   * - ``on_edge``
     - 1
     - the point lies on an outer edge
   * - ``edge_id``
     - 2
     - which edge
   * - ``position_reverse``
     - 1
     - accumulate attribute 0 of the edge from its end
   * - ``reverse``
     - 1
     - accumulate attributes 1 to A - 1 of the edge from their end
   * - ``patch_id``
     - 32
     - from the header
   * - ``point_index``
     - 16
     - position in the patch's generator order
   * - ``last``
     - 1
     - last point of the patch

The fields are packed in the table's order, ``lane`` in bits 109:108 down to
``last`` in bit 0. ``valid`` is a separate wire, high for a point for the lane
named in ``lane``.

.. list-table:: Result chain half-beat
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - a half-beat for the output buffer
   * - ``slot``
     - 8
     - output slot
   * - ``high``
     - 1
     - the high half (bits 255:128) of the beat
   * - ``data``
     - 128
     - the half-beat

Credits
~~~~~~~

Each lane drives ``credit_fill[3:0]``, one pulse for each word that a bank's
write buffer writes into its bank, and ``credit_point``, one pulse for each
point done. Both are registered in the lane and pass one more register in the
north strip for every 100 um that they travel. The distributor starts with
four fill credits for each bank of each lane, and allows four points
outstanding in each lane. The output buffer returns ``slot_free``, one pulse
for each beat that leaves the block.

Inside the top
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
   * - ``tes_input_fifo``
     - ``tes_parser``
     - 256-bit beat
   * - ``tes_parser``
     - ``tes_distributor``
     - storage request (groups) and grant (base group); abandon; fill beats
       with their group
   * - ``tes_parser``
     - ``tes_header_queue``
     - ``header_entry_t``, written once the patch's last control-point beat
       has been forwarded
   * - ``tes_header_queue``
     - ``tes_factor_proc``
     - ``header_entry_t``
   * - ``tes_factor_proc``
     - ``tes_domain_gen``
     - ``patch_params_t``: n and L for each of the six factors, with the
       header's other fields
   * - ``tes_domain_gen``
     - ``tes_distributor``
     - ``point_t``: the point command less ``valid``, ``lane`` and ``slot``
   * - lanes
     - ``tes_distributor``
     - ``credit_fill`` and ``credit_point``
   * - lane 3
     - ``tes_output_buffer``
     - result chain
   * - ``tes_output_buffer``
     - ``tes_distributor``
     - ``slot_free``

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``gclk``
     - 1,111 ps
     - everything but the FIFO write side
   * - ``sclk``
     - 909 ps
     - input port, FIFO write pointer, ``in_ready``

The clocks are asynchronous. The only crossings are the FIFO's Gray
pointers, the reset handshake and the FIFO data, which is read only after
the synchronized write pointer has passed it. Every register uses a
synchronous reset from its domain's synchronizer, because ASAP7 has no scan
flop with an asynchronous reset. ``tes_clock_gate`` ORs its domain's reset
into the gate enable, so gated registers see clock edges while reset is
asserted.

Every SRAM clock pin is gated by its access. Each wrapper holds a
``tes_clock_gate`` for each clock of its macros, enabled by the same signal
that drives the macros' enable pins, so a macro sees a clock edge only in a
cycle with an access, during reset, and with the test enable high. A macro
whose clock stops keeps its read data, as it does with its enable low, and
nothing outside a wrapper depends on its read data changing without an
access.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Gates
     - Enable
   * - ``lane_bank_ram``
     - one on ``gclk``
     - the bank's read or write
   * - ``tes_fifo_ram``
     - one on ``sclk`` for the four write clocks, one on ``gclk`` for the
       four read clocks
     - the write; the read
   * - ``tes_header_ram``
     - one on ``gclk``
     - the read or write
   * - ``tes_out_ram``
     - one on ``gclk`` for each of the two macros
     - that macro's write, or the read

Each FIFO gate belongs to its own side's domain and takes its enable and
reset from that side only. The write side's gate takes ``test_mode`` as its
test enable, as the port register's gate does; every ``gclk`` gate takes
``scan_en`` or ``test_mode``.

The reset sequence of ``tes_reset_ctrl`` is given in the interface
description, with each reset's minimum length. Full scan uses ``SDFH``
flops swapped in by script, with chains of one clock domain each and at most
500 flops. The top registers each lane chain's scan input beside the scan
ports (``scan_in_stage``), which adds one cycle to that chain at the top. Clock gates are ``ICG`` cells behind ``tes_clock_gate``, whose
test enable is ``scan_en`` or ``test_mode``. In ``shift`` mode both clock
ports run at 100 MHz and ``scan_en`` is 1. With ``test_mode`` high the reset
synchronizers are bypassed by the pins.
