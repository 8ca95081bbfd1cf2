# Top-level testbench

TB_BUILD    ?= build/tb
TB_SEED     ?= 1
KPMODEL     ?= build/model/kpmodel

TB_SOURCES  := tb/tb_pkg.sv tb/tb_scoreboard.sv tb/tb_key_link.sv tb/tb_result_monitor.sv \
               tb/tb_qspi_host.sv tb/tb_sram.sv tb/tb_top.sv
TB_INCLUDES := tb/scenarios/kp_scenarios.svh
TB_RTL      ?= $(RTL) $(PRIMITIVES)
TB_ENG_MHZ  ?= $(if $(ENG_MHZ),$(ENG_MHZ),90)

# The CI tables leave out the routes that need thousands of table commands,
# because every command crosses the QSPI port (about 0.33 us each). The long
# run loads both sparse reference tables and a few SRAM tails.
TB_ROUTES        ?= tests/cases/ci_lite_v4.routes tests/cases/ci_lite_v6.routes
TB_UPDATES       ?= tests/cases/tb_root.updates
TB_EXTRA_KEYS    ?= tests/cases/ci_bank.keys
TB_REQUESTS      ?= 400
TB_ARGS          ?=
TB_LONG_ROUTES   ?= tests/cases/sparse_v4.routes tests/cases/sparse_v6.routes tests/cases/tb_tails.routes
TB_LONG_REQUESTS ?= 20000
TB_ICARUS_ROUTES ?= tests/cases/tb_tiny.routes

TB_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                      -DKP_ENG_MHZ=$(TB_ENG_MHZ) --top-module tb_top -Itb -Itb/scenarios -Irtl \
                      --build-jobs 2 -CFLAGS -O1

.PHONY: sim sim-icarus sim-long sim-planted tb-stim

# stimulus and expected answers from the model
$(TB_BUILD)/stim/expect.hex: $(TB_ROUTES) $(TB_UPDATES) $(TB_EXTRA_KEYS) tb/tb_keys.py $(wildcard $(KPMODEL))
	@echo "tb: writing stimulus for $(TB_ROUTES)"
	test -x $(KPMODEL) || $(MAKE) -C model
	mkdir -p $(TB_BUILD)
	python3 tb/tb_keys.py $(addprefix --routes ,$(TB_ROUTES)) --seed $(TB_SEED) --out $(TB_BUILD)/tb-drawn.keys
	cat $(TB_BUILD)/tb-drawn.keys $(TB_EXTRA_KEYS) > $(TB_BUILD)/tb.keys
	rm -rf $(TB_BUILD)/stim
	$(KPMODEL) stim $(addprefix --routes ,$(TB_ROUTES)) --keys $(TB_BUILD)/tb.keys \
	  --updates $(TB_UPDATES) --out $(TB_BUILD)/stim

$(TB_BUILD)/stim-long/expect.hex: $(TB_LONG_ROUTES) $(TB_UPDATES) tb/tb_keys.py $(wildcard $(KPMODEL))
	@echo "tb: writing long stimulus for $(TB_LONG_ROUTES)"
	test -x $(KPMODEL) || $(MAKE) -C model
	mkdir -p $(TB_BUILD)
	python3 tb/tb_keys.py $(addprefix --routes ,$(TB_LONG_ROUTES)) --per-route 2 --random 2000 \
	  --seed $(TB_SEED) --out $(TB_BUILD)/tb-long.keys
	rm -rf $(TB_BUILD)/stim-long
	$(KPMODEL) stim $(addprefix --routes ,$(TB_LONG_ROUTES)) --keys $(TB_BUILD)/tb-long.keys \
	  --updates $(TB_UPDATES) --out $(TB_BUILD)/stim-long

$(TB_BUILD)/stim-icarus/expect.hex: $(TB_ICARUS_ROUTES) tb/tb_keys.py $(wildcard $(KPMODEL))
	@echo "tb: writing stimulus for the four-state run"
	test -x $(KPMODEL) || $(MAKE) -C model
	mkdir -p $(TB_BUILD)
	python3 tb/tb_keys.py $(addprefix --routes ,$(TB_ICARUS_ROUTES)) --random 4 \
	  --seed $(TB_SEED) --out $(TB_BUILD)/tb-icarus.keys
	rm -rf $(TB_BUILD)/stim-icarus
	$(KPMODEL) stim $(addprefix --routes ,$(TB_ICARUS_ROUTES)) --keys $(TB_BUILD)/tb-icarus.keys \
	  --out $(TB_BUILD)/stim-icarus

tb-stim: $(TB_BUILD)/stim/expect.hex

# Verilator build
$(TB_BUILD)/verilator/Vtb_top: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@echo "tb: building the testbench with Verilator"
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_BUILD)/verilator $(TB_SOURCES) $(TB_RTL)

sim: $(TB_BUILD)/verilator/Vtb_top $(TB_BUILD)/stim/expect.hex
	@echo "tb: running the top-level testbench"
	tb/run_tb.sh $(TB_BUILD)/sim.log 600 $(TB_BUILD)/verilator/Vtb_top \
	  +stim=$(TB_BUILD)/stim +requests=$(TB_REQUESTS) +seed=$(TB_SEED) $(TB_ARGS)

sim-planted: $(TB_BUILD)/verilator/Vtb_top $(TB_BUILD)/stim/expect.hex
	@echo "tb: running with one expected answer flipped"
	tb/run_tb.sh --expect-fail $(TB_BUILD)/sim-planted.log 600 $(TB_BUILD)/verilator/Vtb_top \
	  +stim=$(TB_BUILD)/stim +requests=$(TB_REQUESTS) +seed=$(TB_SEED) +flip_expect=3 +short $(TB_ARGS)
	grep -q "planted fault caught" $(TB_BUILD)/sim-planted.log

sim-long: $(TB_BUILD)/verilator/Vtb_top $(TB_BUILD)/stim-long/expect.hex
	@echo "tb: running the long testbench"
	tb/run_tb.sh $(TB_BUILD)/sim-long.log 20000 $(TB_BUILD)/verilator/Vtb_top \
	  +stim=$(TB_BUILD)/stim-long +requests=$(TB_LONG_REQUESTS) +seed=$(TB_SEED) $(TB_ARGS)

# four-state run in Icarus
$(TB_BUILD)/icarus/tb.vvp: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@echo "tb: building the testbench with Icarus"
	mkdir -p $(TB_BUILD)/icarus
	iverilog -g2012 -DKP_ENG_MHZ=$(TB_ENG_MHZ) -o $@ -Itb -Itb/scenarios -Irtl -s tb_top \
	  $(TB_SOURCES) $(TB_RTL)

sim-icarus: $(TB_BUILD)/icarus/tb.vvp $(TB_BUILD)/stim-icarus/expect.hex
	@echo "tb: running the short four-state testbench"
	tb/run_tb.sh $(TB_BUILD)/sim-icarus.log 1800 vvp -n $(TB_BUILD)/icarus/tb.vvp \
	  +stim=$(TB_BUILD)/stim-icarus +requests=40 +seed=$(TB_SEED) +short $(TB_ARGS)
