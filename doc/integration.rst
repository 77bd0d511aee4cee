Kura-TES integration notes
==========================

Kura-TES sits in the channel between the shader array (north) and the
texture cluster (south). Its input stream comes from the shader cluster's
crossbar on ``sclk`` and enters on the west edge. Its output stream goes to
the adjacent primitive setup unit on ``gclk`` and leaves on the east edge.
Clocks, resets and scan enter at the north centre.

Clocks
------

``gclk`` (1,111 ps) and ``sclk`` (909 ps) are asynchronous to each other.
Both must run while either reset is asserted, because every register uses a
synchronous reset. The input port is timed against ``sclk`` with 455 ps of
input delay and 455 ps of output delay on ``in_ready``. The output port is
timed against ``gclk`` with 444 ps of output delay and 455 ps of input
delay on ``out_ready``.

Resets
------

Each reset pin must be held low for at least 16 ``gclk`` periods
(17.8 ns), with both clocks running. The pins may be asserted and released
at any time, alone or together.

You must restart the sender at a packet boundary after either reset, and its
first packet must be a configuration packet. The block drops every beat
until a configuration packet arrives, so a restart with a header would lose
that patch. Patches that were in flight are lost as the interface
description says, and the sender cannot tell which accepted beats were
dropped. Reset or rewind the shader cluster's output stage together with
either Kura-TES reset.

You must also reset the primitive setup unit's input stage with every
``gclk_rst_n`` pulse, and release it before ``out_valid`` can rise. A reset
can fall between the beats of a point, and the output stream carries no
framing from which the receiver could recover. ``out_valid`` stays low
during the reset and for at least three ``gclk`` cycles after
``gclk_rst_n`` rises.

Test
----

Tie ``scan_en`` and ``test_mode`` low in functional mode. In shift mode
both are high, both clocks run at 100 MHz and the scan ports are timed at
30% of the period on both sides. ``test_mode`` also bypasses the reset
synchronizers, so the reset pins act directly.

Power
-----

The block has one supply, VDD and VSS. The top owns M8 and M9 for power
over the whole die. The lanes take their supply on M6 pins, which the top's
grid reaches through M7. The static drop is shared as 1.5% in the lane and
1.0% at the top.
