# Kura-TES lane settings of the stages after the detailed route
# They sit apart from config.mk, whose changes start a new synthesis.

# Threshold-voltage swaps within 10 ps of setup, keeping 5 ps of hold (run R8)
VT_ECO_ARGS_kura_lane = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=5

# Clock trunks routed globally first, as at the top (run R13, probe Q5)
ROUTE_ARGS_kura_lane = CLOCK_TRUNKS_FIRST=1 CLOCK_PORTS=gclk
