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
# The lanes' tree is delayed too, by their routed clock window (the lane's final clock report),
# where no setup path at SS falls under 8 ps for it
# The lanes' sinks are taken 25 ps earlier after their clock pins than the lane's own report
# gives, as flat timing found them in probe Q8 behind the lane tree's pin buffers (15 ps in R19)
# sclk taps whose registers lie over 30 ps after the sclk mean at SS lose balance buffers, so
# that port registers keep 15 ps inside sign-off's 45.5 ps (run R16, SO23: 53.2 ps)
# The lanes' inputs are repaired against a hold uncertainty of 60 ps: the SDC's 8 ps and the
# 45 ps by which the lane's fast view overstated the hold of lane 1's scan inputs against flat
# timing in run R18 (41.0 ps on the views, -4.0 ps flat; 30 ps in run R16), and 7 ps, since the
# repair against 38 ps left those inputs 5 ps short of its margin on the views in R18. About
# 30 ps of the gap is the lane's own derate, which the views' check arcs do not carry (probe Q6
# on the lanes of R13 and R18); the cause of the rest was not found.
FINISH_ARGS_kura_tes = HOLD_ECO_MARGIN=8 CLOCK_BALANCE_WINDOW=85 CLOCK_BALANCE_SETUP_FLOOR=8 \
  LANE_CLOCK_FINAL=$(STAGE_HOME)/kura_lane/reports/6_final_clock.txt LANE_PIN_HOLD_UNCERTAINTY=60 \
  CLOCK_BALANCE_SCLK_LATE=30 LANE_CLOCK_EARLY=25
