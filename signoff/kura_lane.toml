# Kura-TES evaluation lane, hardened once and placed four times at the top

include = "signoff/kura_lane.limits.toml"
design = "designs/kura_lane.json"

[files]
synth = "build/kura_lane/1_2_yosys.v"
odb = "build/route/kura_lane/6_final.odb"
gds = "build/route/kura_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/kura_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/kura_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan flops, chains and their ports are added by the flow; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
[[timing.port]]
name = "spine_in_*"
modes = ["func"]
input_ns = [-0.015, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "result_in_*"
modes = ["func"]
input_ns = [-0.015, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "spine_out_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "result_out_*"
modes = ["func"]
output_ns = [0.0, 0.655]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift at 100 MHz: tester strobes at 30% of the period on both sides
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Macros of the rest of the top, which the top's bench builds around the lane
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
