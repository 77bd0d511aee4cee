# Kura-TES lane settings of the stages after the detailed route
# They sit apart from config.mk, whose changes start a new synthesis.

# Threshold-voltage swaps on the routed lane where setup is within 10 ps, keeping 5 ps of hold:
# a rebuild from a clean checkout (run R8) ended its third ECO round at -2.6 ps on the result
# register at SS
VT_ECO_ARGS_kura_lane = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=5

# Clock trunks routed globally alone ahead of the other nets, in the global-route stage and in
# each ECO round, as at the top: among the signal nets 96.1% of their guides lay on M5 and M6
# (run R13's global route), and the detailed route left 90.5% of their wire there against the
# 90% asked for. Routed alone first, every guide lay on M5-M6 (probe Q5 on R13's global route).
ROUTE_ARGS_kura_lane = CLOCK_TRUNKS_FIRST=1 CLOCK_PORTS=gclk
