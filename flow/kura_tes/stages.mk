# Kura-TES top settings of the routing and later stages
# They sit apart from config.mk, whose changes start a new synthesis.

# gclk inputs' late budgets 25 ps tighter in the layout stages, for flat timing's later reference
# (19.0 ps at SS in run R36; see the top's constraints)
TOP_INPUT_MARGIN := FLOW_GCLK_INPUT_MARGIN=25
CLOCK_TREE_ARGS_kura_tes = $(TOP_INPUT_MARGIN)

# Clock trunks routed globally first (run R13)
ROUTE_ARGS_kura_tes = CLOCK_TRUNKS_FIRST=1 CLOCK_PORTS='gclk sclk' $(TOP_INPUT_MARGIN)

# Threshold-voltage swaps within 10 ps of setup, keeping 5 ps of hold (run R7)
VT_ECO_ARGS_kura_tes = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=5 $(TOP_INPUT_MARGIN)

# Hold ECO on the routed top to 8 ps, after a slew repair (run R10)
# Clock balance first, within 85 ps of the latest gclk sink (run R10H2). The window leaves 15 ps
# of the 100 ps skew target for extraction and derate differences.
# Lane tree delayed by its views' clock window while setup keeps 8 ps
# sclk taps over 30 ps late lose balance buffers, 15 ps inside sign-off's limit (run R16)
# Clock drivers upsized for inputs over 80 ps after the balance, whose BUFx2 ahead of a tap also
# drove the output SRAMs' clock gates at 110 ps (run R34)
# Lanes' inputs repaired at 13 ps of pin hold uncertainty: the SDC's 8 ps, the views' largest hold
# excess over flat with early output arcs (2.9 ps at SS, 2.5 ps at FF, run V3) and 2 ps for the
# change of that excess from one build to the next (1.3 ps from R21 to R22)
LANE_PIN_HOLD_UNCERTAINTY := 13
# gclk taps over 45 ps after the gclk mean lose balance buffers, 10.55 ps inside sign-off's port
# window, which the strip 3 tap's scan stages missed by 0.03 ps (run R37)
# Clock nets with buffer inputs over 80 ps split, as in the lane, since a BUFx24 leaf net reached
# 90.5 ps at FF (run R37). Clock nets with inputs over 40 ps now get a stronger driver or are split,
# and a slow clock port a buffer beside its pin, since the trees left 63 clock-path pins over the
# SDC's 50 ps at SS (run R43), as in the lane.
# Signal drivers upsized for inputs over 80 ps, since the repair here sees no wires and left a
# BUFx2 net at 104.7 ps at SS (run R37)
# A second hold round on the extracted wires of the first, with its clock edits routed (run T5)
# New and resized cells legalized a site off their neighbours, since a flop's scan input had no
# access point after the first round in run R49 (DRT-1231)
# Setup repaired to 10 ps before each round's hold repair, since the second round began at +1.7 ps
# of setup at SS and ended at -4.3 ps, on the scan input of an input FIFO port register 27
# buffers from the reset controller (trial C4)
# The trunk roots, repeaters and taps are kept as built by the clock slew edits, since an upsized
# and split sclk trunk left one sclk port register 56.2 ps after their mean at SS (trial C4)
FINISH_ARGS_kura_tes = HOLD_ECO_MARGIN=8 CLOCK_BALANCE_WINDOW=85 CLOCK_BALANCE_SETUP_FLOOR=8 \
  LANE_CLOCK_WINDOW=$(BUILD)/kura_lane/views/kura_lane_SS_clock.txt LANE_PIN_HOLD_UNCERTAINTY=$(LANE_PIN_HOLD_UNCERTAINTY) \
  CLOCK_BALANCE_SCLK_LATE=30 CLOCK_BALANCE_GCLK_LATE=45 CLOCK_SPLIT_SLEW=40 CLOCK_UPSIZE_SLEW=40 \
  CLOCK_PORT_BUFFER=BUFx16f_ASAP7_75t_L \
  SIGNAL_UPSIZE_SLEW=80 HOLD_ECO_ROUNDS=2 HOLD_ECO_PADDING=1 HOLD_ECO_SETUP_MARGIN=10 \
  CLOCK_SLEW_KEEP='*_trunk_root *_repeater_* *_tap' $(TOP_INPUT_MARGIN)
