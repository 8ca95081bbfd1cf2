# Planted faults

.PHONY: mutants constraint-check

# Check the constraints of a tree without a placed design
constraint-check: $(LPF)
	python3 scripts/pinplan.py check --grade $(GRADE) --lpf $(LPF) --scratch $(BUILD)

# Run every active row of tests/cases/mutants.tsv on its own copy of the tree
mutants:
	python3 scripts/mutants.py run --work $(abspath build/mutants)
