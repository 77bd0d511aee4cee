# Generator unit tests

REPO := $(abspath ../../..)
BUILD := $(REPO)/build/gen
RTL := $(REPO)/rtl/tes_pkg.sv $(REPO)/rtl/tes_factor_proc.sv $(REPO)/rtl/tes_domain_gen.sv
BENCH := tb_gen.sv
SEED ?= 1
PATCHES ?= 400
VALID ?= 70
READY ?= 60
RESET_PERIOD ?= 4000
THREADS ?= 2

.PHONY: all vectors icarus verilator sweep lint clean

all: verilator sweep icarus

# Write stimulus and expected results
vectors: $(BUILD)/vectors/points.hex

$(BUILD)/vectors/points.hex: gen_golden.py $(REPO)/model/kura_tes_model.py
	python3 gen_golden.py --out $(BUILD)/vectors --seed $(SEED) --random-patches $(PATCHES) --model

# Run under Icarus, four-state, with stalls and resets
icarus: vectors
	iverilog -g2012 -o $(BUILD)/tb_gen.vvp -s tb_gen $(RTL) $(BENCH)
	vvp -n $(BUILD)/tb_gen.vvp +vectors=$(BUILD)/vectors +valid=$(VALID) +ready=$(READY) +reset_period=$(RESET_PERIOD) +seed=$(SEED) | tee $(BUILD)/icarus.log
	grep -q "tb_gen: PASS" $(BUILD)/icarus.log

# Run under Verilator: full flow, stalls on both sides, then resets in mid-traffic
verilator: vectors
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module tb_gen --Mdir $(BUILD)/obj_dir -o tb_gen $(RTL) $(BENCH) > $(BUILD)/verilator_build.log
	$(BUILD)/obj_dir/tb_gen +vectors=$(BUILD)/vectors +valid=100 +ready=100 +seed=$(SEED) | tee $(BUILD)/verilator_flow.log
	grep -q "tb_gen: PASS" $(BUILD)/verilator_flow.log
	$(BUILD)/obj_dir/tb_gen +vectors=$(BUILD)/vectors +valid=$(VALID) +ready=$(READY) +seed=$(SEED) | tee $(BUILD)/verilator_stall.log
	grep -q "tb_gen: PASS" $(BUILD)/verilator_stall.log
	$(BUILD)/obj_dir/tb_gen +vectors=$(BUILD)/vectors +valid=$(VALID) +ready=$(READY) +reset_period=$(RESET_PERIOD) +seed=$(SEED) | tee $(BUILD)/verilator_reset.log
	grep -q "tb_gen: PASS" $(BUILD)/verilator_reset.log
	$(BUILD)/obj_dir/tb_gen +vectors=$(BUILD)/vectors +valid=$(VALID) +ready=$(READY) +reset_period=$(RESET_PERIOD) +reset_on_last=1 +seed=$(SEED) | tee $(BUILD)/verilator_reset_last.log
	grep -q "tb_gen: PASS" $(BUILD)/verilator_reset_last.log

# Sweep every F8 value in every mode under Verilator
sweep: verilator $(BUILD)/sweep/points.hex
	$(BUILD)/obj_dir/tb_gen +vectors=$(BUILD)/sweep +valid=100 +ready=100 | tee $(BUILD)/verilator_sweep.log
	grep -q "tb_gen: PASS" $(BUILD)/verilator_sweep.log

$(BUILD)/sweep/points.hex: gen_golden.py $(REPO)/model/kura_tes_model.py
	python3 gen_golden.py --out $(BUILD)/sweep --sweep --model

# Check the sources
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module tes_factor_proc $(REPO)/rtl/tes_pkg.sv $(REPO)/rtl/tes_factor_proc.sv
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module tes_domain_gen $(REPO)/rtl/tes_pkg.sv $(REPO)/rtl/tes_domain_gen.sv

clean:
	rm -rf $(BUILD)
