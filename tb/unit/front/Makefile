# Front-end unit tests

REPO := $(abspath ../../..)
BUILD := $(REPO)/build/front
THREADS ?= 2
SEED ?= 1
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-ENUMVALUE -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-ZERODLY -Wno-TIMESCALEMOD
COMMON := $(REPO)/rtl/tes_pkg.sv $(REPO)/rtl/tes_sync.sv $(REPO)/rtl/tes_clock_gate.sv \
          $(REPO)/tb/models/icg_model.sv
FIFO := $(COMMON) $(REPO)/rtl/macros/fakeregfile_64x64.sv $(REPO)/rtl/tes_fifo_ram.sv \
        $(REPO)/rtl/tes_input_fifo.sv
RESET := $(FIFO) $(REPO)/rtl/tes_reset_ctrl.sv
PARSER := $(COMMON) $(REPO)/rtl/tes_parser.sv
QUEUE := $(COMMON) $(REPO)/rtl/macros/fakeram7_64x256.sv $(REPO)/rtl/tes_header_ram.sv \
         $(REPO)/rtl/tes_header_queue.sv

.PHONY: all fifo reset parser queue xstate lint clean

all: fifo reset parser queue xstate

# FIFO across unrelated clocks, free-running and with random valid and ready
fifo:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_input_fifo --Mdir $(BUILD)/fifo -o tb_input_fifo $(FIFO) tb_input_fifo.sv > $(BUILD)/fifo_build.log
	$(BUILD)/fifo/tb_input_fifo +seed=$(SEED) | tee $(BUILD)/fifo_full.log
	grep -q "PASS" $(BUILD)/fifo_full.log
	$(BUILD)/fifo/tb_input_fifo +seed=$(SEED) +gclk_half=350 | tee $(BUILD)/fifo_fast_read.log
	grep -q "PASS" $(BUILD)/fifo_fast_read.log
	$(BUILD)/fifo/tb_input_fifo +seed=$(SEED) +valid=60 +ready=45 | tee $(BUILD)/fifo_random.log
	grep -q "PASS" $(BUILD)/fifo_random.log
	$(BUILD)/fifo/tb_input_fifo +seed=$(SEED) +valid=30 +ready=90 +gclk_half=433 | tee $(BUILD)/fifo_sparse.log
	grep -q "PASS" $(BUILD)/fifo_sparse.log

# Reset sequence with traffic, every pin case at many phase offsets
reset:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_reset_seq --Mdir $(BUILD)/reset -o tb_reset_seq $(RESET) tb_reset_seq.sv > $(BUILD)/reset_build.log
	$(BUILD)/reset/tb_reset_seq +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) | tee $(BUILD)/reset.log
	grep -q "PASS" $(BUILD)/reset.log

# Parser on hand-built streams
parser:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_parser --Mdir $(BUILD)/parser -o tb_parser $(PARSER) tb_parser.sv > $(BUILD)/parser_build.log
	$(BUILD)/parser/tb_parser +seed=$(SEED) | tee $(BUILD)/parser.log
	grep -q "PASS" $(BUILD)/parser.log
	$(BUILD)/parser/tb_parser +seed=$(SEED) +stall=40 | tee $(BUILD)/parser_stall.log
	grep -q "PASS" $(BUILD)/parser_stall.log

# Header queue with random traffic
queue:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_header_queue --Mdir $(BUILD)/queue -o tb_header_queue $(QUEUE) tb_header_queue.sv > $(BUILD)/queue_build.log
	$(BUILD)/queue/tb_header_queue +seed=$(SEED) | tee $(BUILD)/queue.log
	grep -q "PASS" $(BUILD)/queue.log

# Four-state start of the reset controller and FIFO under Icarus
xstate:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_reset_xstate.vvp -s tb_reset_xstate $(RESET) tb_reset_xstate.sv
	vvp -n $(BUILD)/tb_reset_xstate.vvp | tee $(BUILD)/xstate.log
	grep -q "PASS" $(BUILD)/xstate.log

lint:
	for top in tes_reset_ctrl tes_input_fifo tes_parser tes_header_queue; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $$top $(RESET) \
	    $(REPO)/rtl/macros/fakeram7_64x256.sv $(REPO)/rtl/tes_header_ram.sv \
	    $(REPO)/rtl/tes_parser.sv $(REPO)/rtl/tes_header_queue.sv || exit 1; \
	done

clean:
	rm -rf $(BUILD)
