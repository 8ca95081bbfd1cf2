# kingpost-lpm build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:
.SECONDARY:
export TMPDIR ?= /tmp

# Grade 8 is the first release. GRADE=7 keeps pins and link clocks and moves
# the engine clock to 72 MHz.
GRADE ?= 8
ifeq ($(GRADE),8)
ENG_MHZ := 90
else ifeq ($(GRADE),7)
ENG_MHZ := 72
else
$(error GRADE must be 7 or 8)
endif
GRADE_DEFINES := -DKP_GRADE=$(GRADE) -DKP_ENG_MHZ=$(ENG_MHZ)

# Sources, shared with the makefiles in mk/
RTL_PACKAGES := rtl/kp_pkg.sv $(sort $(filter-out rtl/kp_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*/*.sv))) $(EXTRA_RTL)
PRIMITIVES := $(sort $(wildcard sim/primitives/*.v))
TOP := kp_top

BUILD := build/top/grade$(GRADE)
STAMP := python3 scripts/stamp.py
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE)

COMMITTED_SEED := 1
OTHER_SEEDS := 2 3 4
SEED ?= $(COMMITTED_SEED)
PNR_JOBS ?= 4
RUN ?= pnr-grade$(GRADE)

YOSYS_VERSION = $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION = $(shell nextpnr-ecp5 --version 2>&1 | head -1)

.PHONY: FORCE ci synth-grades pack-check-grades release lint synth pack-check clock-net-check pin-check pin-plan pnr pnr-seeds crossing-check pad-check pad-check-seeds latency bit floorplan report ooc ooc-result ooc-units top-unit check-selftest clean-top

$(BUILD):
	mkdir -p $@

# Constraints
# The committed LPF is the grade 8 one. Grade 7 differs only in the engine
# clock, so its LPF is a copy under build/ with the grade 7 frequencies, and
# the pin checks of both grades read the committed pins.
ifeq ($(GRADE),8)
LPF := constraints/kingpost.lpf
else
LPF := $(BUILD)/kingpost.lpf

$(BUILD)/lpf.sha: FORCE | $(BUILD)
	@$(STAMP) $@ scripts/pinplan.py flow/clocks.txt constraints/kingpost.lpf

$(LPF): $(BUILD)/lpf.sha
	python3 scripts/pinplan.py derive --grade $(GRADE) --source constraints/kingpost.lpf --lpf $@
endif

pin-plan:
	python3 scripts/pinplan.py write --lpf constraints/kingpost.lpf --table doc/pin_table.inc

# A run that misses timing still leaves its routed design as routed.json.tmp,
# which the pin check and the placement picture can read.
ROUTED = $(firstword $(wildcard $(BUILD)/seed$(SEED)/routed.json $(BUILD)/seed$(SEED)/routed.json.tmp))

pin-check: $(LPF)
	python3 scripts/pinplan.py check --grade $(GRADE) --lpf $(LPF) --scratch $(BUILD) \
	  $(if $(ROUTED),--placed $(ROUTED))

# Lint
lint: | $(BUILD)
	KP_RTL="$(RTL)" KP_PRIMITIVES="$(PRIMITIVES)" KP_GRADE=$(GRADE) KP_ENG_MHZ=$(ENG_MHZ) KP_LINT_DIR=$(BUILD)/lint \
	  bash flow/lint.sh

# Synthesis
$(BUILD)/synth.sha: FORCE | $(BUILD)
	@$(STAMP) $@ $(RTL) flow/synth.tcl flow/io_cells.v --text "$(GRADE_DEFINES)" --text "$(YOSYS_VERSION)"

$(BUILD)/$(TOP).json: $(BUILD)/synth.sha
	@echo "synth: $(TOP), eng_clk $(ENG_MHZ) MHz, log in $(BUILD)/synth.log"
	KP_TOP=$(TOP) KP_JSON=$@.tmp KP_STAT=$(BUILD)/synth.stat KP_RTL="$(RTL)" \
	  KP_SLANG_FLAGS="$(GRADE_DEFINES)" \
	  yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl >/dev/null 2>&1 \
	  || { grep -E -A3 'error:|^ERROR' $(BUILD)/synth.log | head -30; exit 1; }
	mv $@.tmp $@
	@grep -E '^ +[0-9]+ +(cells|CCU2C|DP16KD|LUT4|TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_IO|MULT18X18D)$$' $(BUILD)/synth.stat

synth: $(BUILD)/$(TOP).json

# Packing
$(BUILD)/pack.sha: $(BUILD)/$(TOP).json $(LPF) FORCE
	@$(STAMP) $@ $(BUILD)/$(TOP).json $(LPF) --text "$(NEXTPNR_VERSION)"

$(BUILD)/pack.log: $(BUILD)/pack.sha
	@echo "pack-check: nextpnr --pack-only, log in $@"
	$(NEXTPNR) --json $(BUILD)/$(TOP).json --lpf $(LPF) --pack-only --log $@.tmp >/dev/null 2>&1 \
	  || { grep -E '^ERROR' $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E '^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|ECLKSYNCB|CLKDIVF|DCCA|MULT18X18D):' $@

pack-check: pin-check clock-net-check $(BUILD)/pack.log

# Every clock pin of the netlist must take a clock of flow/clocks.txt or the LPF
clock-net-check: $(BUILD)/$(TOP).json $(LPF)
	python3 scripts/clock_nets.py $(BUILD)/$(TOP).json --clocks flow/clocks.txt --lpf $(LPF)

# Place and route
# Every clock carries an LPF FREQUENCY, and nextpnr fails the run when a
# clock misses it. One thread per run, so seeds run side by side.
# flow/pll_sites.py fixes the PLL sites before packing, flow/sram_pads.py
# keeps the flops that feed the SRAM I/O registers beside their pads, and
# flow/qspi_pads.py fixes the QSPI pad-facing flops above their pads.
PNR_SCRIPTS := flow/pll_sites.py flow/sram_pads.py flow/qspi_pads.py

$(BUILD)/seed%/pnr.sha: $(BUILD)/$(TOP).json $(LPF) FORCE
	@$(STAMP) $@ $(BUILD)/$(TOP).json $(LPF) $(PNR_SCRIPTS) --text "seed $*" --text "$(NEXTPNR_VERSION)"

$(BUILD)/seed%/routed.json: $(BUILD)/seed%/pnr.sha
	@echo "pnr: seed $*, log in $(@D)/pnr.log"
	$(NEXTPNR) --json $(BUILD)/$(TOP).json --lpf $(LPF) --placer static --seed $* --threads 1 \
	  --pre-pack flow/pll_sites.py --pre-place flow/sram_pads.py --pre-place flow/qspi_pads.py \
	  --textcfg $(@D)/$(TOP).config --report $(@D)/report.json --detailed-timing-report \
	  --write $@.tmp --log $(@D)/pnr.log >/dev/null 2>&1 \
	  || { grep -E '^ERROR|FAIL at' $(@D)/pnr.log | tail -12; exit 1; }
	mv $@.tmp $@

pnr: $(BUILD)/seed$(SEED)/routed.json

pnr-seeds:
	-$(MAKE) --no-print-directory -k -j$(PNR_JOBS) $(foreach s,$(COMMITTED_SEED) $(OTHER_SEEDS),$(BUILD)/seed$(s)/routed.json)
	python3 scripts/report.py seeds --build $(BUILD) --committed $(COMMITTED_SEED) --seeds "$(OTHER_SEEDS)" --grade $(GRADE)

# Bitstream
$(BUILD)/$(TOP).bit: $(BUILD)/seed$(SEED)/routed.json
	ecppack --input $(BUILD)/seed$(SEED)/$(TOP).config --bit $@

bit: $(BUILD)/$(TOP).bit

# Routed delays of the clock crossings
crossing-check:
	python3 scripts/crossings.py $(BUILD)/seed$(SEED)/report.json $(if $(ROUTED),--routed $(ROUTED)) \
	  | tee $(BUILD)/seed$(SEED)/crossings.txt

# SRAM and QSPI pad timing against their budgets, after pnr
# Both checks run whatever the first one finds, and either one fails the target.
pad-check:
	{ status=0; \
	python3 scripts/pad_budget.py --grade $(GRADE) --figures doc/sram_timing.csv \
	  --routed $(or $(ROUTED),$(BUILD)/seed$(SEED)/routed.json) --report $(BUILD)/seed$(SEED)/report.json \
	  || status=1; \
	python3 scripts/qspi_budget.py --grade $(GRADE) --figures doc/qspi_timing.csv \
	  --routed $(or $(ROUTED),$(BUILD)/seed$(SEED)/routed.json) --report $(BUILD)/seed$(SEED)/report.json \
	  || status=1; \
	exit $$status; } 2>&1 | tee $(BUILD)/seed$(SEED)/pad-check.txt

# Both pad budgets on every seed, since the pad margins must not depend on
# the seed
pad-check-seeds:
	status=0; \
	for seed in $(COMMITTED_SEED) $(OTHER_SEEDS); do \
	  echo "pad-check: seed $$seed"; \
	  $(MAKE) --no-print-directory pad-check SEED=$$seed | grep -E '^(FAIL|[0-9]+ passed)' || status=1; \
	done; \
	exit $$status

# Worst-case answer latency from the routed clocks
latency:
	python3 scripts/latency.py --report $(BUILD)/seed$(SEED)/report.json | tee $(BUILD)/seed$(SEED)/latency.txt

# Cells, span and centroid of each unit
floorplan:
	mkdir -p runs/$(RUN)
	python3 scripts/floorplan.py $(or $(ROUTED),$(BUILD)/seed$(SEED)/routed.json) --out runs/$(RUN)/floorplan.txt

# Run summary and placement picture
report: floorplan
	mkdir -p runs/$(RUN)
	python3 scripts/placement.py $(or $(ROUTED),$(BUILD)/seed$(SEED)/routed.json) runs/$(RUN)/placement.png
	python3 scripts/report.py summary --build $(BUILD) --committed $(COMMITTED_SEED) --seeds "$(OTHER_SEEDS)" \
	  --grade $(GRADE) --out runs/$(RUN)
	cp $(foreach f,crossings.txt pad-check.txt latency.txt,$(BUILD)/seed$(SEED)/$(f)) runs/$(RUN)/

# Out-of-context run of one unit, for example
#   make ooc UNIT=kp_stage FREQ=120
OOC_DIR = $(BUILD)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "ooc: set UNIT and FREQ"; exit 1; }
	mkdir -p $(OOC_DIR)
	KP_TOP=$(UNIT) KP_JSON=$(OOC_DIR)/$(UNIT).json KP_STAT=$(OOC_DIR)/synth.stat KP_RTL="$(RTL)" \
	  KP_SLANG_FLAGS="$(GRADE_DEFINES)" \
	  yosys -q -l $(OOC_DIR)/synth.log -c flow/synth.tcl
	$(NEXTPNR) --json $(OOC_DIR)/$(UNIT).json --out-of-context --freq $(FREQ) --placer static \
	  --seed $(SEED) --threads 1 $(if $(wildcard flow/ooc/$(UNIT).lpf),--lpf flow/ooc/$(UNIT).lpf) \
	  --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log >/dev/null 2>&1 \
	  || { grep -E '^ERROR|FAIL at' $(OOC_DIR)/pnr.log | tail -12; exit 1; }
	python3 scripts/report.py ooc --log $(OOC_DIR)/pnr.log --stat $(OOC_DIR)/synth.stat

# Result assembly and transmitter out of context
# Each clock is held a third above its own frequency, because a unit placed
# alone gives about that back on the full device. nextpnr refuses an LPF in
# this mode unless every port has a pin, so the targets go in as a pre-pack
# script.
OOC_RESULT := $(BUILD)/ooc/result
OOC_RESULT_CLOCKS := eng_clk tx_clk reg_clk
OOC_SCALE := 4/3

ooc-result:
	@echo "ooc-result: synthesizing kp_result_asm, log in $(OOC_RESULT)/synth.log"
	rm -rf $(OOC_RESULT)
	mkdir -p $(OOC_RESULT)
	KP_TOP=kp_result_asm KP_JSON=$(OOC_RESULT)/kp_result_asm.json KP_STAT=$(OOC_RESULT)/synth.stat KP_RTL="$(RTL)" \
	  KP_SLANG_FLAGS="$(GRADE_DEFINES)" \
	  yosys -q -l $(OOC_RESULT)/synth.log -c flow/synth.tcl >/dev/null 2>&1 \
	  || { grep -E -A3 'error:|^ERROR' $(OOC_RESULT)/synth.log | head -30; exit 1; }

	@echo "ooc-result: clock targets, grade $(GRADE) frequencies times $(OOC_SCALE)"
	awk -v nets="$(OOC_RESULT_CLOCKS)" -v column=$(if $(filter 8,$(GRADE)),2,3) \
	  'BEGIN { count = split(nets, wanted) } \
	   { for (i = 1; i <= count; i++) if ($$1 == wanted[i]) { found[i] = 1; \
	     printf "ctx.addClock(\"%s\", %.3f)\n", $$1, $$column * $(OOC_SCALE) } } \
	   END { for (i = 1; i <= count; i++) if (!found[i]) { print "no frequency for " wanted[i] > "/dev/stderr"; exit 1 } }' \
	  flow/clocks.txt > $(OOC_RESULT)/clocks.py
	@cat $(OOC_RESULT)/clocks.py

	@echo "ooc-result: placing and routing seed $(SEED), log in $(OOC_RESULT)/pnr.log"
	status=0; \
	$(NEXTPNR) --json $(OOC_RESULT)/kp_result_asm.json --out-of-context --placer static --seed $(SEED) --threads 1 \
	  --pre-pack $(OOC_RESULT)/clocks.py --report $(OOC_RESULT)/report.json --log $(OOC_RESULT)/pnr.log \
	  >/dev/null 2>&1 || status=$$?; \
	python3 scripts/report.py ooc --log $(OOC_RESULT)/pnr.log --stat $(OOC_RESULT)/synth.stat \
	  --targets $(OOC_RESULT)/clocks.py --report $(OOC_RESULT)/report.json --exit-status $$status

# Every unit of flow/ooc_units.txt alone, each clock a third above its own
ooc-units:
	python3 scripts/ooc_units.py --grade $(GRADE) --eng-mhz $(ENG_MHZ) --rtl "$(RTL)" \
	  --out $(BUILD)/ooc/units --seed $(SEED) --jobs $(PNR_JOBS) $(if $(UNITS),--only "$(UNITS)")

# Clock and reset bench, in both simulators
TOP_UNIT := rtl/kp_pkg.sv tb/unit/top/tb_clocks_resets.sv rtl/top/kp_clocks.sv rtl/top/kp_resets.sv \
  rtl/top/kp_reset_sync.sv rtl/cdc/kp_sync.sv $(PRIMITIVES)

top-unit: | $(BUILD)
	mkdir -p $(BUILD)/unit
	iverilog -g2012 $(GRADE_DEFINES) -o $(BUILD)/unit/tb.vvp $(TOP_UNIT)
	vvp -n $(BUILD)/unit/tb.vvp | tee $(BUILD)/unit/icarus.log
	grep -q '^[0-9]* passed, 0 failed' $(BUILD)/unit/icarus.log
	verilator --binary --timing --timescale 1ps/1ps $(GRADE_DEFINES) --top-module tb_clocks_resets \
	  -Mdir $(BUILD)/unit/verilator $(TOP_UNIT) >$(BUILD)/unit/verilator_build.log 2>&1 \
	  || { grep -E '^%(Error|Warning)' $(BUILD)/unit/verilator_build.log | head; exit 1; }
	$(BUILD)/unit/verilator/Vtb_clocks_resets | tee $(BUILD)/unit/verilator.log
	grep -q '^[0-9]* passed, 0 failed' $(BUILD)/unit/verilator.log

# Checks of the checkers
check-selftest:
	bash scripts/selftest.sh $(BUILD)/selftest $(BUILD)/seed$(SEED) $(GRADE)

# Both grades, side by side, for CI
GRADES := 8 7

synth-grades:
	$(MAKE) --no-print-directory -j2 $(addprefix synth-grade,$(GRADES))

synth-grade%:
	$(MAKE) --no-print-directory GRADE=$* synth

pack-check-grades: $(addprefix pack-check-grade,$(GRADES))

pack-check-grade%:
	$(MAKE) --no-print-directory GRADE=$* pack-check

# CI and release
# Synthesis and packing of both grades run beside the checks, with their own
# log printed at the end.
CI_LOGS := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS)
	@bash flow/steps.sh synth-grades pack-check-grades >$(CI_LOGS)/synthesis.log 2>&1 & \
	bash flow/steps.sh lint model-test sim mutants; checks=$$?; \
	wait $$!; synthesis=$$?; \
	echo "==== synthesis and packing, log in $(CI_LOGS)/synthesis.log"; \
	cat $(CI_LOGS)/synthesis.log; \
	echo "ci: checks $$([ $$checks -eq 0 ] && echo passed || echo failed)," \
	  "synthesis and packing $$([ $$synthesis -eq 0 ] && echo passed || echo failed)"; \
	[ $$checks -eq 0 ] && [ $$synthesis -eq 0 ]

# A release runs the implementation and the verification steps side by side
# after synthesis, each with its own log, and prints their step lines. Its
# rate runs take the engine clock of its own grade only.
RELEASE_IMPLEMENTATION := pack-check pnr-seeds pin-check crossing-check pad-check pad-check-seeds latency bit report \
  check-selftest ooc-result
RELEASE_VERIFICATION := lint top-unit model-test sim sim-icarus sim-long sim-rate coverage sim-netlist mutants
RELEASE_LOGS := $(BUILD)/release

release:
	mkdir -p $(RELEASE_LOGS)
	bash flow/steps.sh synth
	bash flow/steps.sh $(RELEASE_IMPLEMENTATION) 2>&1 | tee $(RELEASE_LOGS)/implementation.log \
	  | grep --line-buffered -E '^(====|[0-9]+ passed)' & \
	RATE_CLOCKS=$(ENG_MHZ) bash flow/steps.sh $(RELEASE_VERIFICATION) 2>&1 | tee $(RELEASE_LOGS)/verification.log \
	  | grep --line-buffered -E '^(====|[0-9]+ passed)'; \
	verification=$$?; wait $$!; implementation=$$?; \
	echo "release: implementation $$([ $$implementation -eq 0 ] && echo passed || echo failed)," \
	  "verification $$([ $$verification -eq 0 ] && echo passed || echo failed)"; \
	[ $$implementation -eq 0 ] && [ $$verification -eq 0 ]

clean-top:
	rm -rf build/top

FORCE:

include $(wildcard mk/*.mk)
