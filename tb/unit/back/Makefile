# Distributor and output buffer unit tests

REPO := $(abspath ../../..)
BUILD := $(REPO)/build/back
SEED ?= 1
THREADS ?= 2
VERILATE := verilator --binary --timing -j $(THREADS) -Wno-fatal

DISTRIBUTOR_RTL := $(REPO)/rtl/tes_pkg.sv $(REPO)/rtl/tes_distributor.sv
BUFFER_RTL := $(REPO)/rtl/tes_pkg.sv $(REPO)/tb/models/icg_model.sv \
  $(REPO)/rtl/macros/fakeram_256x128.sv $(REPO)/rtl/tes_clock_gate.sv \
  $(REPO)/rtl/tes_out_ram.sv $(REPO)/rtl/tes_output_buffer.sv

.PHONY: all distributor output-buffer smoke lint clean

all: distributor output-buffer

# Allocation, abandon, freeing and credits
distributor:
	mkdir -p $(BUILD)/distributor
	$(VERILATE) --top-module tb_tes_distributor --Mdir $(BUILD)/distributor/obj_dir -o tb_tes_distributor \
	  $(DISTRIBUTOR_RTL) tb_tes_distributor.sv > $(BUILD)/distributor/build.log
	$(BUILD)/distributor/obj_dir/tb_tes_distributor +verilator+seed+$(SEED) | tee $(BUILD)/distributor/run.log
	grep -q "^PASS tes_distributor" $(BUILD)/distributor/run.log

# Random write order, back-pressure and write/read collisions
output-buffer:
	mkdir -p $(BUILD)/output_buffer
	$(VERILATE) --top-module tb_tes_output_buffer --Mdir $(BUILD)/output_buffer/obj_dir -o tb_tes_output_buffer \
	  $(BUFFER_RTL) tb_tes_output_buffer.sv > $(BUILD)/output_buffer/build.log
	$(BUILD)/output_buffer/obj_dir/tb_tes_output_buffer +verilator+seed+$(SEED) | tee $(BUILD)/output_buffer/run.log
	grep -q "^PASS tes_output_buffer" $(BUILD)/output_buffer/run.log

# Whole block: a configuration packet and two quads against the reference model
TOP_RTL := $(REPO)/rtl/tes_pkg.sv $(filter-out $(REPO)/rtl/tes_pkg.sv,$(wildcard $(REPO)/rtl/*.sv)) \
  $(wildcard $(REPO)/rtl/macros/*.sv) $(REPO)/tb/models/icg_model.sv

smoke:
	mkdir -p $(BUILD)/smoke
	python3 smoke_stream.py --out $(BUILD)/smoke --seed $(SEED)
	$(VERILATE) --timescale 1ps/1ps --top-module tb_kura_tes_smoke --Mdir $(BUILD)/smoke/obj_dir -o tb_kura_tes_smoke \
	  $(TOP_RTL) tb_kura_tes_smoke.sv > $(BUILD)/smoke/build.log
	$(BUILD)/smoke/obj_dir/tb_kura_tes_smoke +input=$(BUILD)/smoke/smoke.in.hex \
	  +expected=$(BUILD)/smoke/smoke.out.hex | tee $(BUILD)/smoke/run.log
	grep -q "^PASS kura_tes smoke" $(BUILD)/smoke/run.log

# Check the sources
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tes_distributor $(DISTRIBUTOR_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module tes_output_buffer $(BUFFER_RTL)

clean:
	rm -rf $(BUILD)/distributor $(BUILD)/output_buffer $(BUILD)/smoke
