# Hortensia-IBT build

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/sim.mk

# Reference model checks
.PHONY: model-check ci
model-check:
	python3 model/test_model.py

# Landing checks, as CI runs them
ci:
	scripts/ci_steps.sh
