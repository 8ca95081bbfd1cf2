# Engine out-of-context timing

OOC_DIR    ?= build/engine/ooc
OOC_FREQ   ?= 120
OOC_SEED   ?= 1
OOC_SPEED  ?= 8
OOC_PARAMS ?=

ENGINE_RTL := rtl/kp_pkg.sv rtl/engine/kp_walk_pkg.sv rtl/engine/kp_stage.sv \
              rtl/engine/kp_direct.sv rtl/engine/kp_engine.sv

ENGINE_UNITS := kp_stage kp_direct kp_engine

.PHONY: $(addprefix engine-ooc-,$(ENGINE_UNITS))
.PRECIOUS: $(OOC_DIR)/%.netlist.json $(OOC_DIR)/%.report.json

# Synthesize one unit
$(OOC_DIR)/%.netlist.json: $(ENGINE_RTL) flow/ooc/engine_synth.tcl
	mkdir -p $(OOC_DIR)
	OOC_TOP=$* OOC_OUT=$(OOC_DIR) OOC_PARAMS="$(OOC_PARAMS)" TMPDIR=/tmp yosys -q -l $(OOC_DIR)/$*.yosys.log -c flow/ooc/engine_synth.tcl

# Place and route it alone, one core per run
$(OOC_DIR)/%.report.json: $(OOC_DIR)/%.netlist.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $(OOC_SPEED) --out-of-context --placer static \
	  --freq $(OOC_FREQ) --seed $(OOC_SEED) --threads 1 \
	  --json $< --report $@ -l $(OOC_DIR)/$*.pnr.log

# Check the routed figures
$(addprefix engine-ooc-,$(ENGINE_UNITS)): engine-ooc-%: $(OOC_DIR)/%.report.json
	python3 flow/ooc/engine_check.py --freq $(OOC_FREQ) $<
