# Top-level testbench

# A copy of the tree built with BUILD=<dir> keeps the bench and its own model
# build under that folder.
ifeq ($(origin BUILD),command line)
TB_BUILD    ?= $(BUILD)/tb
KPMODEL     ?= $(BUILD)/model/kpmodel
else
TB_BUILD    ?= build/tb$(if $(filter 90,$(TB_ENG_MHZ)),,-$(TB_ENG_MHZ))
KPMODEL     ?= build/model/kpmodel
endif
TB_SEED     ?= 1

TB_SOURCES  := tb/tb_pkg.sv tb/tb_scoreboard.sv tb/tb_key_link.sv tb/tb_result_monitor.sv \
               tb/tb_qspi_host.sv tb/tb_sram.sv tb/tb_table_image.sv tb/tb_top.sv
TB_INCLUDES := tb/scenarios/kp_scenarios.svh tb/scenarios/kp_link_scenarios.svh tb/scenarios/kp_fault_scenarios.svh \
               tb/scenarios/kp_rate.svh
TB_RTL      ?= $(RTL) $(PRIMITIVES)
TB_ENG_MHZ  ?= $(if $(ENG_MHZ),$(ENG_MHZ),90)

# The bench takes the grade 8 pipeline at 90 MHz and the grade 7 pipeline at
# any slower engine clock.
TB_GRADE    ?= $(if $(filter 90,$(TB_ENG_MHZ)),8,7)
TB_DEFINES  := -DKP_GRADE=$(TB_GRADE) -DKP_ENG_MHZ=$(TB_ENG_MHZ)

# The CI tables leave out the routes that need thousands of table commands,
# because every command crosses the QSPI port (about 0.33 us each). The long
# run loads both sparse reference tables and a few SRAM tails.
TB_ROUTES        ?= tests/cases/ci_lite_v4.routes tests/cases/ci_lite_v6.routes
TB_EXTRA_KEYS    ?= tests/cases/ci_bank.keys tests/cases/tb_publish.keys
TB_REQUESTS      ?= 400
TB_ARGS          ?=
TB_LONG_ROUTES   ?= tests/cases/sparse_v4.routes tests/cases/sparse_v6.routes tests/cases/tb_tails.routes
TB_LONG_REQUESTS ?= 20000
TB_ICARUS_ROUTES ?= tests/cases/tb_tiny.routes
TB_SMOKE_ROUTES  ?= tests/cases/tb_smoke.routes

# Table versions after the load, each planned on top of the ones before it
TB_UPDATES_1 := tests/cases/tb_root.updates
TB_UPDATES_2 := $(TB_UPDATES_1) tests/cases/tb_publish_default.updates
TB_UPDATES_3 := $(TB_UPDATES_2) tests/cases/tb_publish_tail.updates
TB_UPDATES_4 := $(TB_UPDATES_3) tests/cases/tb_replay.updates

TB_BUILD_JOBS ?= 4
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                      $(TB_DEFINES) --top-module tb_top -Itb -Itb/scenarios -Irtl \
                      --build-jobs $(TB_BUILD_JOBS)

.PHONY: sim sim-72 sim-smoke sim-icarus sim-long sim-planted tb-stim

$(KPMODEL):
	$(MAKE) -C model BUILD=$(abspath $(dir $(KPMODEL)))

# key lists drawn from the route files
$(TB_BUILD)/%.keys: tb/tb_keys.py $(TB_EXTRA_KEYS)
	@echo "tb: drawing keys for $*"
	mkdir -p $(TB_BUILD)
	python3 tb/tb_keys.py $(addprefix --routes ,$(TB_KEY_ROUTES)) $(TB_KEY_OPTIONS) --seed $(TB_SEED) \
	  --out $(TB_BUILD)/$*-drawn.keys
	cat $(TB_BUILD)/$*-drawn.keys $(TB_KEY_EXTRA) > $@

$(TB_BUILD)/ci.keys: TB_KEY_ROUTES = $(TB_ROUTES)
$(TB_BUILD)/ci.keys: TB_KEY_EXTRA = $(TB_EXTRA_KEYS)
$(TB_BUILD)/ci.keys: $(TB_ROUTES)
$(TB_BUILD)/long.keys: TB_KEY_ROUTES = $(TB_LONG_ROUTES)
$(TB_BUILD)/long.keys: TB_KEY_OPTIONS = --per-route 2 --random 2000
$(TB_BUILD)/long.keys: TB_KEY_EXTRA = tests/cases/tb_publish.keys
$(TB_BUILD)/long.keys: $(TB_LONG_ROUTES)
$(TB_BUILD)/icarus.keys: TB_KEY_ROUTES = $(TB_ICARUS_ROUTES)
$(TB_BUILD)/icarus.keys: TB_KEY_OPTIONS = --random 4
$(TB_BUILD)/icarus.keys: $(TB_ICARUS_ROUTES)
$(TB_BUILD)/smoke.keys: TB_KEY_ROUTES = $(TB_SMOKE_ROUTES)
$(TB_BUILD)/smoke.keys: TB_KEY_OPTIONS = --per-route 12 --random 40
$(TB_BUILD)/smoke.keys: $(TB_SMOKE_ROUTES)

# Stimulus and expected answers from the model: $(1) directory, $(2) routes,
# $(3) keys, $(4) update files
define tb_stim
$(TB_BUILD)/$(1)/expect.hex: $(2) $(3) $(4) $(KPMODEL)
	@echo "tb: writing stimulus $(1)"
	rm -rf $(TB_BUILD)/$(1)
	mkdir -p $(TB_BUILD)/$(1)
	$(if $(4),cat $(4) > $(TB_BUILD)/$(1)/all.updates)
	$(KPMODEL) stim $(addprefix --routes ,$(2)) --keys $(3) \
	  $(if $(4),--updates $(TB_BUILD)/$(1)/all.updates) --out $(TB_BUILD)/$(1)
endef

$(eval $(call tb_stim,stim,$(TB_ROUTES),$(TB_BUILD)/ci.keys,$(TB_UPDATES_1)))
$(eval $(call tb_stim,stim-v2,$(TB_ROUTES),$(TB_BUILD)/ci.keys,$(TB_UPDATES_2)))
$(eval $(call tb_stim,stim-v3,$(TB_ROUTES),$(TB_BUILD)/ci.keys,$(TB_UPDATES_3)))
$(eval $(call tb_stim,stim-v4,$(TB_ROUTES),$(TB_BUILD)/ci.keys,$(TB_UPDATES_4)))
$(eval $(call tb_stim,stim-long,$(TB_LONG_ROUTES),$(TB_BUILD)/long.keys,$(TB_UPDATES_1)))
$(eval $(call tb_stim,stim-long-v2,$(TB_LONG_ROUTES),$(TB_BUILD)/long.keys,$(TB_UPDATES_2)))
$(eval $(call tb_stim,stim-long-v3,$(TB_LONG_ROUTES),$(TB_BUILD)/long.keys,$(TB_UPDATES_3)))
$(eval $(call tb_stim,stim-long-v4,$(TB_LONG_ROUTES),$(TB_BUILD)/long.keys,$(TB_UPDATES_4)))
$(eval $(call tb_stim,stim-icarus,$(TB_ICARUS_ROUTES),$(TB_BUILD)/icarus.keys,))
$(eval $(call tb_stim,stim-smoke,$(TB_SMOKE_ROUTES),$(TB_BUILD)/smoke.keys,))

TB_STIM      := $(foreach d,stim stim-v2 stim-v3 stim-v4,$(TB_BUILD)/$(d)/expect.hex)
TB_STIM_LONG := $(foreach d,stim-long stim-long-v2 stim-long-v3 stim-long-v4,$(TB_BUILD)/$(d)/expect.hex)
TB_VERSIONS      = $(foreach v,2 3 4,+stim_v$(v)=$(TB_BUILD)/stim-v$(v))
TB_LONG_VERSIONS = $(foreach v,2 3 4,+stim_v$(v)=$(TB_BUILD)/stim-long-v$(v))

tb-stim: $(TB_STIM)

# Verilator build
$(TB_BUILD)/verilator/Vtb_top: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@echo "tb: building the testbench with Verilator"
	mkdir -p $(TB_BUILD)/verilator
	verilator $(TB_VERILATOR_FLAGS) -CFLAGS -O1 -Mdir $(TB_BUILD)/verilator $(TB_SOURCES) $(TB_RTL) \
	  >$(TB_BUILD)/verilator-build.log 2>&1 \
	  || { grep -E -A3 '^%Error' $(TB_BUILD)/verilator-build.log | head -30; exit 1; }

# The smoke build compiles without optimisation, which halves the build time
# and costs little on its short run.
$(TB_BUILD)/verilator-smoke/Vtb_top: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@echo "tb: building the smoke testbench with Verilator"
	mkdir -p $(TB_BUILD)/verilator-smoke
	verilator $(TB_VERILATOR_FLAGS) -CFLAGS -O0 -Mdir $(TB_BUILD)/verilator-smoke \
	  $(TB_SOURCES) $(TB_RTL) >$(TB_BUILD)/verilator-smoke-build.log 2>&1 \
	  || { grep -E -A3 '^%Error' $(TB_BUILD)/verilator-smoke-build.log | head -30; exit 1; }

# A failing scenario passes CI only when tests/cases/known_misses.txt lists it
# with its reason. A crash, a time-out or a missing summary always fails.
sim: $(TB_BUILD)/verilator/Vtb_top $(TB_STIM)
	@echo "tb: running the top-level testbench"
	-tb/run_tb.sh $(TB_BUILD)/sim.log 900 $(TB_BUILD)/verilator/Vtb_top \
	  +stim=$(TB_BUILD)/stim $(TB_VERSIONS) +requests=$(TB_REQUESTS) +seed=$(TB_SEED) $(TB_ARGS)
	python3 scripts/known_misses.py $(TB_BUILD)/sim.log tests/cases/known_misses.txt

# Run the same scenarios at the grade 7 floor. The bench and its stimulus go
# to their own folder, because the Verilator build does not track the clock.
sim-72:
	$(MAKE) --no-print-directory sim TB_ENG_MHZ=72 TB_BUILD=$(TB_BUILD)-72

sim-smoke: $(TB_BUILD)/verilator-smoke/Vtb_top $(TB_BUILD)/stim-smoke/expect.hex
	@echo "tb: running the smoke test"
	tb/run_tb.sh $(TB_BUILD)/sim-smoke.log 120 $(TB_BUILD)/verilator-smoke/Vtb_top \
	  +stim=$(TB_BUILD)/stim-smoke +seed=$(TB_SEED) +smoke $(TB_ARGS)

sim-planted: $(TB_BUILD)/verilator/Vtb_top $(TB_BUILD)/stim/expect.hex
	@echo "tb: running with one expected answer flipped"
	tb/run_tb.sh --expect-fail $(TB_BUILD)/sim-planted.log 600 $(TB_BUILD)/verilator/Vtb_top \
	  +stim=$(TB_BUILD)/stim +requests=$(TB_REQUESTS) +seed=$(TB_SEED) +flip_expect=3 +short $(TB_ARGS)
	grep -q "planted fault caught" $(TB_BUILD)/sim-planted.log

sim-long: $(TB_BUILD)/verilator/Vtb_top $(TB_STIM_LONG)
	@echo "tb: running the long testbench"
	tb/run_tb.sh $(TB_BUILD)/sim-long.log 20000 $(TB_BUILD)/verilator/Vtb_top \
	  +stim=$(TB_BUILD)/stim-long $(TB_LONG_VERSIONS) +requests=$(TB_LONG_REQUESTS) +seed=$(TB_SEED) $(TB_ARGS)

# four-state run in Icarus
$(TB_BUILD)/icarus/tb.vvp: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@echo "tb: building the testbench with Icarus"
	mkdir -p $(TB_BUILD)/icarus
	iverilog -g2012 $(TB_DEFINES) -o $@ -Itb -Itb/scenarios -Irtl -s tb_top \
	  $(TB_SOURCES) $(TB_RTL)

sim-icarus: $(TB_BUILD)/icarus/tb.vvp $(TB_BUILD)/stim-icarus/expect.hex
	@echo "tb: running the short four-state testbench"
	tb/run_tb.sh $(TB_BUILD)/sim-icarus.log 1800 vvp -n $(TB_BUILD)/icarus/tb.vvp \
	  +stim=$(TB_BUILD)/stim-icarus +requests=40 +seed=$(TB_SEED) +short $(TB_ARGS)
