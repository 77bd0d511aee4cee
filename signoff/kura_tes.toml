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

# The FIFO's Gray pointers cross between the clocks through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.*gray*"]
reason = "Gray-coded FIFO pointers"

# FIFO words are read only after the synchronized write pointer has passed them
[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.*"]
reason = "FIFO data behind the synchronized write pointer"

# Both reset pins are asynchronous and reach only the reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["gclk_rst_n", "sclk_rst_n"]
reason = "asynchronous reset pins"
