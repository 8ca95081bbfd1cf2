# Engine unit testbench

ROOT   := ../../..
BUILD  := $(ROOT)/build/engine/tb
RTL    := $(ROOT)/rtl/kp_pkg.sv $(ROOT)/rtl/engine/kp_walk_pkg.sv $(ROOT)/rtl/engine/kp_direct.sv \
          $(ROOT)/rtl/engine/kp_stage.sv $(ROOT)/rtl/engine/kp_engine.sv
CYCLES ?= 3

.PHONY: all lint icarus verilator

all: lint icarus verilator

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module kp_engine
	@echo "lint clean"

# Fail on a missing summary, a failed check or an assertion message
icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -Ptb_engine.CYCLES_PER_STAGE=$(CYCLES) -o $(BUILD)/tb_engine_$(CYCLES).vvp \
	  $(RTL) tb_engine.sv -s tb_engine
	vvp -n $(BUILD)/tb_engine_$(CYCLES).vvp | tee $(BUILD)/icarus_$(CYCLES).log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/icarus_$(CYCLES).log
	! grep -E "^(ERROR|%Error)" $(BUILD)/icarus_$(CYCLES).log

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timescale 1ns/1ps -GCYCLES_PER_STAGE=$(CYCLES) -Mdir $(BUILD)/verilator_$(CYCLES) \
	  $(RTL) tb_engine.sv --top-module tb_engine -o tb_engine
	$(BUILD)/verilator_$(CYCLES)/tb_engine | tee $(BUILD)/verilator_$(CYCLES).log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/verilator_$(CYCLES).log
	! grep -E "^(ERROR|%Error)" $(BUILD)/verilator_$(CYCLES).log
