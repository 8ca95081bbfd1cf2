# Planted faults

.PHONY: mutants constraint-check

# Check the constraints of a tree without a placed design
constraint-check: $(LPF)
	python3 scripts/pinplan.py check --grade $(GRADE) --lpf $(LPF) --scratch $(BUILD)

# Run every active row of the planted-fault table and of the reported-fault
# table on its own copy of the tree
mutants:
	python3 scripts/mutants.py run --work $(abspath build/mutants); planted=$$?; \
	python3 scripts/mutants.py run --table tests/cases/reported_faults.tsv --minimum 1 \
	  --work $(abspath build/reported-faults); reported=$$?; \
	[ $$planted -eq 0 ] && [ $$reported -eq 0 ]
