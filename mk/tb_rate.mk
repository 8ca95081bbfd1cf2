# Full-length rate runs, outside CI

RATE_STIM    ?= build/rate
RATE_ROUTES  := tests/cases/sparse_v4.routes tests/cases/sparse_v6.routes tests/cases/rate_tails.routes
RATE_STREAMS := v4 v6_tail mixed collide storm exhaust storm1
RATE_KEYS    ?= 1000000
RATE_JOBS    ?= 4
RATE_SEED    ?= 1

# The engine clocks of grade 7 and grade 8. Any other clock can be run
# alongside, for example RATE_CLOCKS="72 80 90".
RATE_CLOCKS  ?= 72 90

# Request pools, each a multiple of the 4,096 tags, cycled until RATE_KEYS
# keys have been sent
RATE_POOL_v4      := 131072
RATE_POOL_v6_tail := 65536
RATE_POOL_mixed   := 98304
RATE_POOL_collide := 24576
RATE_POOL_storm   := 65536
RATE_POOL_exhaust := 65536
RATE_POOL_storm1  := 65536

# The exhaust stream alternates runs of IPv4 keys and SRAM tail keys
RATE_OPTIONS_exhaust := --v4-run 96 --tail-run 64

# 2,500 updates plan into about 22,000 table commands
RATE_STORM_UPDATES ?= 2500

# Each storm1 update plans into one write that carries its publish
RATE_STORM1_UPDATES ?= 20000

.PHONY: sim-rate rate-stim

$(RATE_STIM)/%.keys: tb/tb_rate_keys.py model/gen/kpgen.py $(RATE_ROUTES) $(KPMODEL)
	@echo "rate: drawing the $* pool"
	mkdir -p $(RATE_STIM)
	python3 tb/tb_rate_keys.py --stream $* $(addprefix --routes ,$(RATE_ROUTES)) --count $(RATE_POOL_$*) \
	  --seed $(RATE_SEED) --kpmodel $(KPMODEL) $(RATE_OPTIONS_$*) --out $@

$(RATE_STIM)/storm.updates: model/gen/kpgen.py $(RATE_ROUTES)
	@echo "rate: planning the update storm"
	mkdir -p $(RATE_STIM)
	python3 model/gen/kpgen.py storm $(addprefix --routes ,$(RATE_ROUTES)) --count $(RATE_STORM_UPDATES) \
	  --seed 31 --light --out $@

$(RATE_STIM)/storm1.updates: tb/tb_rate_keys.py model/gen/kpgen.py $(RATE_ROUTES) $(KPMODEL)
	@echo "rate: planning the one-write storm"
	mkdir -p $(RATE_STIM)
	python3 tb/tb_rate_keys.py --stream storm1 $(addprefix --routes ,$(RATE_ROUTES)) \
	  --updates $(RATE_STORM1_UPDATES) --seed 37 --kpmodel $(KPMODEL) --out $@

$(RATE_STIM)/stim-%/expect.hex: $(RATE_STIM)/%.keys $(KPMODEL)
	@echo "rate: writing stimulus $*"
	rm -rf $(@D)
	$(KPMODEL) stim $(addprefix --routes ,$(RATE_ROUTES)) --keys $< --out $(@D) >$(RATE_STIM)/stim-$*.log

# The storms carry the answer history of every update
define rate_storm_stim
$(RATE_STIM)/stim-$(1)/expect.hex: $(RATE_STIM)/$(1).keys $(RATE_STIM)/$(1).updates $(KPMODEL)
	@echo "rate: writing stimulus $(1) with its answer history"
	rm -rf $$(@D)
	$(KPMODEL) stim $(addprefix --routes ,$(RATE_ROUTES)) --keys $$< --updates $(RATE_STIM)/$(1).updates \
	  --steps --out $$(@D) >$(RATE_STIM)/stim-$(1).log
endef
$(eval $(call rate_storm_stim,storm))
$(eval $(call rate_storm_stim,storm1))

rate-stim: $(foreach s,$(RATE_STREAMS),$(RATE_STIM)/stim-$(s)/expect.hex)

# One bench per engine clock, so that the clocks stand side by side, and one
# run per stream and clock. A run that fails still leaves its log for the
# summary. Every clock but 90 MHz takes the grade 7 pipeline, as in make sim.
define rate_clock
$(RATE_STIM)/eng$(1)/verilator/Vtb_top: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@echo "rate: building the testbench with Verilator, engine clock $(1) MHz"
	mkdir -p $$(@D)
	verilator $(filter-out -DKP_ENG_MHZ=% -DKP_GRADE=%,$(TB_VERILATOR_FLAGS)) -DKP_ENG_MHZ=$(1) \
	  -DKP_GRADE=$(if $(filter 90,$(1)),8,7) -CFLAGS -O1 -Mdir $$(@D) \
	  $(TB_SOURCES) $(TB_RTL) >$(RATE_STIM)/eng$(1)/verilator-build.log 2>&1 \
	  || { grep -E -A3 '^%Error' $(RATE_STIM)/eng$(1)/verilator-build.log | head -30; exit 1; }

$(RATE_STIM)/eng$(1)/%.done: $(RATE_STIM)/eng$(1)/verilator/Vtb_top $(RATE_STIM)/stim-%/expect.hex
	@echo "rate: running stream $$* at $(1) MHz, log in $(RATE_STIM)/eng$(1)/$$*.log"
	-tb/run_tb.sh $(RATE_STIM)/eng$(1)/$$*.log 14400 $(RATE_STIM)/eng$(1)/verilator/Vtb_top \
	  +stim=$(RATE_STIM)/stim-$$* +rate=$$* +rate_keys=$(RATE_KEYS) +seed=$(TB_SEED) $(TB_ARGS) >/dev/null
	touch $$@
endef
$(foreach clock,$(RATE_CLOCKS),$(eval $(call rate_clock,$(clock))))

RATE_RUNS := $(foreach clock,$(RATE_CLOCKS),$(foreach s,$(RATE_STREAMS),$(RATE_STIM)/eng$(clock)/$(s).done))

sim-rate: rate-stim $(foreach clock,$(RATE_CLOCKS),$(RATE_STIM)/eng$(clock)/verilator/Vtb_top)
	rm -f $(RATE_RUNS)
	$(MAKE) --no-print-directory -j$(RATE_JOBS) $(RATE_RUNS)
	status=0; \
	for clock in $(RATE_CLOCKS); do \
	  python3 scripts/rate_summary.py --engine-mhz $$clock \
	    $(foreach s,$(RATE_STREAMS),$(RATE_STIM)/eng$$clock/$(s).log) || status=1; \
	done; \
	exit $$status
