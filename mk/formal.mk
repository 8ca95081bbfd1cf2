# Hitless-update models (outside CI)

FORMAL_BUILD := build/sched/formal

.PHONY: model
model:
	formal/run_models.sh $(FORMAL_BUILD)

# Scheduler unit bench in both simulators, with its planted bugs
.PHONY: sched-unit
sched-unit:
	tb/unit/sched/run.sh build/sched/unit
