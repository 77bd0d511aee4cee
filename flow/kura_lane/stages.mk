# Kura-TES lane settings of the stages after the detailed route
# They sit apart from config.mk, whose changes start a new synthesis.

# Threshold-voltage swaps on the routed lane where setup is within 10 ps, keeping 5 ps of hold:
# a rebuild from a clean checkout (run R8) ended its third ECO round at -2.6 ps on the result
# register at SS
VT_ECO_ARGS_kura_lane = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=5
