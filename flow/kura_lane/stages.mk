# Kura-TES lane settings of the stages after the detailed route
# They sit apart from config.mk, whose changes start a new synthesis.

# Threshold-voltage swaps within 10 ps of setup, keeping 5 ps of hold (run R8)
VT_ECO_ARGS_kura_lane = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=5

# Slew and hold ECO on the routed lane
# Clock nets with inputs over 40 ps get a stronger driver or are split, and a slow clock port a
# buffer beside its pin, since the tree left 103 clock-path pins over the SDC's 50 ps at SS
# (run R43). The 10 ps cover the new nets, which are routed only after the repair. A second
# round splits and upsizes again on the extracted wires of the first (trial C1).
FINISH_ARGS_kura_lane = HOLD_ECO_MARGIN=5 HOLD_ECO_SETUP_MARGIN=5 CLOCK_SPLIT_SLEW=40 CLOCK_UPSIZE_SLEW=40 \
  CLOCK_PORT_BUFFER=BUFx16f_ASAP7_75t_L HOLD_ECO_ROUNDS=2

# Clock trunks routed globally first, as at the top (run R13, probe Q5)
ROUTE_ARGS_kura_lane = CLOCK_TRUNKS_FIRST=1 CLOCK_PORTS=gclk
