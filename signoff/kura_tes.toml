# Kura-TES top level with its four hardened lanes

include = "signoff/kura_tes.limits.toml"
design = "designs/kura_tes.json"

[files]
synth = "build/kura_tes/1_2_yosys.v"
odb = "build/route/kura_tes/6_final.odb"
gds = "build/route/kura_tes/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "kura_lane"
lef = "build/kura_lane/views/kura_lane.lef"
gds = "build/route/kura_lane/6_final.gds"
lib = { slow = "build/kura_lane/views/kura_lane_SS.lib", typical = "build/kura_lane/views/kura_lane_TT.lib", fast = "build/kura_lane/views/kura_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/kura_tes.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/kura_tes.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan flops, chains and their ports are added by the flow; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The FIFO's Gray pointers cross between the clocks through two-flop synchronizers, which the
# FIFO's open history (sclk side) or the gclk reset and flush (gclk side) clear. The Gray code's
# top bit equals the binary pointer's, and synthesis can merge the two registers, as it did on
# the read side in run R30.
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.*gray*", "u_input_fifo.read_pointer[6]"]
gated_by = ["u_input_fifo.open_history*", "u_reset_ctrl.gclk_flush_reg", "u_reset_ctrl.gclk_reset_reg_n"]
reason = "Gray-coded FIFO pointers"

# The write side's open flag is a level, synchronized into gclk, whose synchronizer the gclk
# reset and flush clear
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_open"]
gated_by = ["u_reset_ctrl.gclk_flush_reg", "u_reset_ctrl.gclk_reset_reg_n"]
reason = "level flag, held for many cycles"

# The reset sequencer's handshake levels, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.gclk_busy", "u_reset_ctrl.sclk_ack"]
reason = "handshake levels of the reset sequence, each held until acknowledged"

# Both reset pins are asynchronous and reach only the reset synchronizers; the sclk side's
# synchronizer is also held by the sequencer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["gclk_rst_n", "sclk_rst_n"]
gated_by = ["u_reset_ctrl.sclk_hold_n"]
reason = "asynchronous reset pins"
