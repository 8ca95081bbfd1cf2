# Reference cases and model tests

VERIF_BUILD := build/verif
VERIF_CXX ?= g++
VERIF_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra
VERIF_PYTHON ?= python3
VERIF_MODEL_LIB := $(CURDIR)/build/model/libkingpost.a
VERIF_SOURCES := $(wildcard model/reference/*.cpp model/tests/*.cpp)
VERIF_HEADERS := $(wildcard model/reference/*.hpp model/tests/*.hpp model/include/kingpost/*.hpp)

# Regenerate the committed tables, key streams and update storms
cases:
	$(VERIF_PYTHON) model/gen/kpgen.py cases --out tests/cases

# Write long key streams for the long simulations
STREAM_KEYS ?= 100000
STREAM_TABLES ?= --routes tests/cases/campus_v4.routes --routes tests/cases/campus_v6.routes

streams:
	@mkdir -p $(VERIF_BUILD)/streams
	for kind in uniform bank tail v4 v6 mixed; do \
		$(VERIF_PYTHON) model/gen/kpgen.py keys --kind $$kind $(STREAM_TABLES) --count $(STREAM_KEYS) \
			--seed 7 --out $(VERIF_BUILD)/streams/$$kind.keys || exit 1; \
	done

verif-model-lib:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

$(VERIF_BUILD)/kp_model_tests: $(VERIF_SOURCES) $(VERIF_HEADERS) verif-model-lib
	@mkdir -p $(VERIF_BUILD)
	$(VERIF_CXX) $(VERIF_CXXFLAGS) -Imodel/include -Imodel/reference -Imodel/tests \
		$(VERIF_SOURCES) $(VERIF_MODEL_LIB) -o $@

# Check that tests/cases matches the generator
verif-cases-check:
	@rm -rf $(VERIF_BUILD)/cases
	$(VERIF_PYTHON) model/gen/kpgen.py cases --out $(VERIF_BUILD)/cases > /dev/null
	diff -r -q tests/cases $(VERIF_BUILD)/cases -x 'tb_*' -x known_misses.txt -x mutants.tsv -x reported_faults.tsv
	@echo "tests/cases matches model/gen/kpgen.py"

model-test: verif-cases-check $(VERIF_BUILD)/kp_model_tests
	timeout 600 $(VERIF_BUILD)/kp_model_tests --cases tests/cases

# Run every planted fault and expect its check to fail
model-test-plants: $(VERIF_BUILD)/kp_model_tests
	bash model/tests/run_plants.sh $(VERIF_BUILD)/kp_model_tests tests/cases

.PHONY: cases streams verif-model-lib verif-cases-check model-test model-test-plants

# Grow the reference pairs until the builder refuses them
GROWTH_BUILD := $(VERIF_BUILD)/growth

capacity-growth: verif-model-lib
	$(VERIF_PYTHON) scripts/capacity_growth.py --kpmodel build/model/kpmodel --out $(GROWTH_BUILD)

.PHONY: capacity-growth
