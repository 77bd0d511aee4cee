# Kura-TES top level: input FIFO, parser, header queue, factor processor,
# domain-point generator, distributor and in-order output buffer, with four lanes.

kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 of the top's own logic

# Setup at SS (0.63 V, 100 C); hold at SS and FF.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.0              # the top's share of the 2.5% static drop per rail
clock_slew_ps = 50             # clock nets at most 50 ps

[timing]
max_slew_ns = 0.090
max_fanout = 24

[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Input stream from the far crossbar, on sclk. in_ready takes the stricter of the two stated budgets.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Output stream to the adjacent setup unit, on gclk. out_ready takes the stricter of the two stated budgets.
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift at 100 MHz: tester strobes at 30% of the period on both sides.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 1.0
fakeram7_64x256 = 2.5
fakeram_256x128 = 2.5

# Sustained workload: quads with one vec4 attribute, integer partitioning at factor 8, out_ready high.
# Throughput is in proportion to the multiply-add units of a lane. Trial synthesis set one unit a lane,
# so a point every 16 cycles, with 2.5% for pipeline fill and patch changes.
[[goal]]
figure = "bench_cycles_per_point"
max = 16.4

# Outline frozen with the RTL: 702.00 x 140.40 um at 5:1, four lanes in a row with 10.8 um channels.
[[goal]]
figure = "die_area_um2"
max = 98561

# Power on the sustained workload at the typical corner, the top with its four lanes. Release 1.1
# measured 158.0 mW, of which the top's seven macros' eleven clock pins took about 29 mW on every edge.
# Four lanes at their bound leave 37 mW for the top's own logic and macros.
[[goal]]
figure = "power_mw"
max = 125.0
