# Kura-TES top settings of the routing and later stages
# They sit apart from config.mk, whose changes start a new synthesis.

# Clock trunks routed globally alone ahead of the other nets, in the global-route stage and in
# each ECO round: among the signal nets the router put 11% of their guides below M6 (run R13,
# 88.9%), and the detailed route then left 79.8% of their wire on M6 and M7
ROUTE_ARGS_kura_tes = CLOCK_TRUNKS_FIRST=1 CLOCK_PORTS='gclk sclk'

# Threshold-voltage swaps on the routed top where setup is within 10 ps, keeping 5 ps of hold:
# three input paths missed setup by up to 4.4 ps at sign-off in run R7, where the flow's own
# extraction read +0.2 ps
VT_ECO_ARGS_kura_tes = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=5

# Hold buffers on the routed top for 8 ps of hold at either corner, with a slew repair first:
# the clean-checkout rebuild R10 missed hold by up to 3.0 ps at SS at sign-off (the route had
# taken up to 11.5 ps of the global-route stage's 10 ps margin), and one pin passed the slew
# limit by 0.4 ps
# A clock balance first, on the same wires: every gclk register within 85 ps of the latest gclk
# sink at SS, since run R10H2's queue-gate trees came out of the route up to 118 ps ahead of the
# SRAM clock pins
# The lanes' tree is delayed too, by the lane's clock window from its views, where no setup path
# at SS falls under 8 ps for it
# sclk taps whose registers lie over 30 ps after the sclk mean at SS lose balance buffers, so
# that port registers keep 15 ps inside sign-off's 45.5 ps (run R16, SO23: 53.2 ps)
# The lanes' inputs are repaired against a hold uncertainty of LANE_PIN_HOLD_UNCERTAINTY: the
# SDC's 8 ps and the most by which the lane's views overstate hold at its inputs against flat
# timing, which is on the hops from lane to lane (16.2 ps at SS on R20, probe Q12)
LANE_PIN_HOLD_UNCERTAINTY := 25
FINISH_ARGS_kura_tes = HOLD_ECO_MARGIN=8 CLOCK_BALANCE_WINDOW=85 CLOCK_BALANCE_SETUP_FLOOR=8 \
  LANE_CLOCK_WINDOW=$(BUILD)/kura_lane/views/kura_lane_SS_clock.txt LANE_PIN_HOLD_UNCERTAINTY=$(LANE_PIN_HOLD_UNCERTAINTY) \
  CLOCK_BALANCE_SCLK_LATE=30
