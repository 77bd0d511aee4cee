# Kura-TES evaluation lane, the partition placed four times.
# Port budgets of the partition follow the top's plan and are kept in the project's own configuration.

kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000, since synthesis settings alone move the count by half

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
ir_drop_pct = 1.5              # the lane's share of the 2.5% static drop per rail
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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.5

# Outline frozen with the RTL: 135.648 x 125.28 um, 54% utilization at the floorplan.
[[goal]]
figure = "die_area_um2"
max = 16994

# Power on the sustained workload at the typical corner. Release 1.1 measured 26.99 mW a lane, of which
# the four banks' clock pins took about 9.7 mW on every edge, while each bank is read on at most a
# quarter of the cycles at one multiply-add unit.
[[goal]]
figure = "power_mw"
max = 22.0
