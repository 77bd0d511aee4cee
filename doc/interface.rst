Kura-TES interface
==================

Kura-TES has one input stream on ``sclk``, one output stream on ``gclk``, two
asynchronous resets and the scan ports. Both streams are 256-bit valid/ready
streams: a beat transfers in a cycle in which valid and ready are both high
at the rising clock edge. While ``in_ready`` is low, the sender may drop
``in_valid`` or change ``in_data``. This page gives everything that can be
seen at the ports. The arithmetic behind the output values is in the Kura-TES
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the die
   * - ``gclk``
     - in
     - 1
     - main clock, 1,111 ps
     - north centre
   * - ``sclk``
     - in
     - 1
     - input clock, 909 ps
     - north centre
   * - ``gclk_rst_n``
     - in
     - 1
     - asynchronous, active low
     - north centre
   * - ``sclk_rst_n``
     - in
     - 1
     - asynchronous, active low
     - north centre
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - north centre
   * - ``test_mode``
     - in
     - 1
     - static
     - north centre
   * - ``scan_in``
     - in
     - 67
     - ``gclk`` chains, then one ``sclk`` chain (bit 66)
     - north centre
   * - ``scan_out``
     - out
     - 67
     - as ``scan_in``
     - north centre
   * - ``in_valid``
     - in
     - 1
     - ``sclk``
     - west
   * - ``in_data``
     - in
     - 256
     - ``sclk``
     - west
   * - ``in_ready``
     - out
     - 1
     - ``sclk``
     - west
   * - ``out_valid``
     - out
     - 1
     - ``gclk``
     - east
   * - ``out_data``
     - out
     - 256
     - ``gclk``
     - east
   * - ``out_ready``
     - in
     - 1
     - ``gclk``
     - east

``in_ready`` and ``out_valid`` come straight from registers. ``in_valid``,
``in_data`` and ``out_ready`` go straight into registers.

Input stream
------------

Every input beat is 256 bits. The stream carries three kinds of packet:
configuration packets (one beat), patch headers (one beat) and the control
point beats that follow each header. A packet starts with a beat whose bits
255:254 give its kind. Control-point beats carry no kind and are counted.

.. list-table:: Beat kinds, bits 255:254 of a packet's first beat
   :header-rows: 1

   * - Code
     - Kind
   * - 2'b01
     - patch header
   * - 2'b10
     - configuration packet
   * - 2'b00, 2'b11
     - reserved: the beat is dropped

.. list-table:: Configuration packet
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - partitioning mode: 0 integer, 1 power of two, 2 fractional-odd,
       3 fractional-even
   * - 2
     - domain: 0 triangle, 1 quad
   * - 6:4
     - attribute count A, minus 1 (A is 1 to 8; attribute 0 is the position)
   * - 253:7, 3
     - reserved, ignored

.. list-table:: Patch header
   :header-rows: 1

   * - Bits
     - Field
   * - 32 k + 31 : 32 k
     - tessellation factor k (FP32), k = 0 to 5
   * - 223:192
     - patch ID
   * - 253
     - domain: 0 triangle, 1 quad
   * - 252:224
     - reserved, ignored

A patch is its header followed by 8A control-point beats for a quad (16
control points for each attribute) or 5A beats for a triangle (10 control
points). Control points come attribute by attribute, in control-point order
within each attribute, two to a beat: bits 127:0 hold the even control point
and bits 255:128 the odd one. A control point is a vec4 of FP32 values with
x in its bits 31:0, then y, z and w.

A configuration packet applies to every patch whose header follows it. The
beat count of a patch always follows the configured domain and A, never the
header. After either reset, and at power-up, there is no configuration: the
parser drops every beat until a configuration packet arrives. The sender
must therefore restart with a configuration packet after either reset.

A patch is culled, and emits no point, when one of its outer factors is NaN
or not above zero (four for a quad, three for a triangle), or when its
header's domain bit differs from the configured domain. Its control-point
beats are still taken and dropped.

Output stream
-------------

Each point leaves as 1 + floor(A / 2) beats. Points leave in generator order,
patch after patch, in the order in which the patches arrived.

.. list-table:: First beat of a point
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - attribute 0 (x in bits 31:0, then y, z, w)
   * - 159:128
     - patch ID
   * - 175:160
     - point index within the patch, from 0
   * - 192:176
     - u, Q1.16
   * - 209:193
     - v, Q1.16
   * - 210
     - the point lies on an outer edge
   * - 211
     - the patch is a quad
   * - 212
     - last point of the patch
   * - 255:213
     - zero

.. list-table:: Further beats
   :header-rows: 1

   * - Beat
     - Bits 127:0
     - Bits 255:128
   * - 1
     - attribute 1
     - attribute 2, or zero when A = 2
   * - 2
     - attribute 3
     - attribute 4, or zero when A = 4
   * - 3
     - attribute 5
     - attribute 6, or zero when A = 6
   * - 4
     - attribute 7
     - zero

Once ``out_valid`` is high, it and ``out_data`` hold until the beat transfers,
except that a ``gclk`` reset drops ``out_valid``. Nothing else in the stream
depends on ``out_ready``: the block takes any pattern of back-pressure.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - lane bank (single port)
     - fill write and gather read in one cycle
     - gather wins; the fill word waits in the bank's write buffer, which
       holds four words; fill beats stop at the distributor while any
       buffer is full
   * - lane bank
     - gather of a point and an older fill beat for the same word
     - cannot happen: a point starts only when every fill beat that
       reached the lane before it has been written
   * - output buffer macro (single port)
     - result write and read for the port in one cycle
     - the write wins, the read waits a cycle
   * - header queue macro (single port)
     - entry write and entry read in one cycle
     - the write wins, the read waits a cycle
   * - fill and point credits
     - credit return and use in one cycle
     - both take effect; the count is exact
   * - output slots
     - slot freed and slots allocated in one cycle
     - both take effect
   * - result chain
     - a lane's own half-beat and a half-beat passing through
     - the passing one wins; the lane retries in the next cycle

Resets
------

Both reset pins are asynchronous and active low. Each pin is synchronized
into both clock domains, and a reset controller sequences the two sides.

1. Whichever pin falls, the ``sclk`` side drops ``in_ready`` first and clears
   the FIFO write pointer.
2. Once the ``gclk`` side sees that acknowledgement, it clears the FIFO read
   pointer, makes the parser drop any partly received packet and forget the
   configuration, and, for a ``gclk`` reset, resets all ``gclk`` logic.
3. Release runs backwards: the ``gclk`` side leaves reset first, and the
   ``sclk`` side raises ``in_ready`` last.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` is low from the third ``sclk`` rising edge after either pin
falls, and ``out_valid`` from the third ``gclk`` rising edge after
``gclk_rst_n`` falls, one edge later if the pin falls within a
synchronizer's setup time. Both stay low until after release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``sclk_rst_n`` alone
     - the FIFO, a partly received packet, the configuration
     - every patch whose header entry is written
   * - ``gclk_rst_n``
     - everything: FIFO, parser, header queue, distributor, lanes, output
       buffer
     - nothing
   * - both
     - as ``gclk_rst_n``
     - nothing

Either clock may run at its rated period or slower, in any ratio to the other.
Each reset pin must stay low for at least 16 periods of the slower clock
(17.8 ns at the rated periods). That covers the synchronizers on both sides,
the handshake between them and the clearing of every pipeline. With
``test_mode`` high the pins act directly, without the synchronizers.

After an ``sclk`` reset alone, every patch whose header entry the parser
wrote before the ``gclk`` side's flush leaves as usual. The flush cuts the
patch being received and every patch behind it, and a cut patch emits
nothing.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. Chains hold at most 500 flops, each in one clock domain.
``scan_in`` bits 0 to 55 feed the four lanes' fourteen chains each (lane k
owns bits 14 k to 14 k + 13), bits 56 to 65 the top's ``gclk`` chains and
bit 66 its ``sclk`` chain. Each lane chain's bit passes a stage flop at the
top on its way in, so it leaves ``scan_out`` one cycle later than the lane's
own chain length, uninverted by the stage. In ``func`` mode ``scan_en`` and
``test_mode`` must be 0.
