# Kura-TES lane settings of the stages after the detailed route
# They sit apart from config.mk, whose changes start a new synthesis.

# Threshold-voltage swaps within 10 ps of setup, keeping 5 ps of hold (run R8)
VT_ECO_ARGS_kura_lane = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=5

# Slew and hold ECO on the routed lane, after splitting clock nets with buffer inputs over 80 ps,
# which the ECO rounds can't mend once the driver is a BUFx24 (run R34)
FINISH_ARGS_kura_lane = HOLD_ECO_MARGIN=5 HOLD_ECO_SETUP_MARGIN=5 CLOCK_SPLIT_SLEW=80

# Clock trunks routed globally first, as at the top (run R13, probe Q5)
ROUTE_ARGS_kura_lane = CLOCK_TRUNKS_FIRST=1 CLOCK_PORTS=gclk
