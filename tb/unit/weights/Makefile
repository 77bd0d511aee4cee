# Weight queue unit test

REPO := $(abspath ../../..)
BUILD := $(REPO)/build/weights
WEIGHTS ?= $(REPO)/rtl/lane_weights.sv
RTL := $(REPO)/rtl/lane_fp_mul.sv $(WEIGHTS)
SEED ?= 1
POINTS ?= 4000
THREADS ?= 2

.PHONY: all vectors verilator icarus lane clean

all: verilator icarus

# Write points and expected weights from the reference model
VECTORS := $(BUILD)/vectors-$(SEED)-$(POINTS).hex

vectors: $(VECTORS)

$(VECTORS): weights_vectors.py $(REPO)/model/kura_tes_model.py $(REPO)/model/fp32.py
	mkdir -p $(BUILD)
	python3 weights_vectors.py --seed $(SEED) --random $(POINTS) $@

# Run every point under Verilator with back-to-back loads and varied releases
verilator: vectors
	verilator --binary --timing -j $(THREADS) -Wall -Wno-fatal --top-module tb_lane_weights \
	  -GVECTORS='"$(VECTORS)"' --Mdir $(BUILD)/obj$(TAG) -o tb_lane_weights \
	  $(RTL) tb_lane_weights.sv > $(BUILD)/verilator-build.log 2>&1 || { cat $(BUILD)/verilator-build.log; exit 1; }
	$(BUILD)/obj$(TAG)/tb_lane_weights +verilator+seed+$(SEED) | tee $(BUILD)/verilator$(TAG).log
	grep -q "weights tb: PASS" $(BUILD)/verilator$(TAG).log

# Run the same points four-state under Icarus
icarus: vectors
	iverilog -g2012 -o $(BUILD)/tb_lane_weights.vvp -s tb_lane_weights \
	  -P tb_lane_weights.VECTORS='"$(VECTORS)"' $(RTL) tb_lane_weights.sv
	vvp -n $(BUILD)/tb_lane_weights.vvp | tee $(BUILD)/icarus.log
	grep -q "weights tb: PASS" $(BUILD)/icarus.log

# Run the lane test with this module
lane:
	BUILD=$(BUILD)/lane $(REPO)/tb/unit/lane/run.sh

clean:
	rm -rf $(BUILD)/obj* $(BUILD)/vectors-*.hex $(BUILD)/*.log $(BUILD)/*.vvp
