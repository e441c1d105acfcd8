SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all model cases unit ci
all: place-svc_slice place-svc_top

# reference model
model:
	$(PYTHON) model/check_accuracy.py

# bench cases, committed with their generator
cases:
	$(PYTHON) model/gen_cases.py

# unit benches
unit:
	@for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script || exit 1; done

include flow/flow.mk
-include ci.mk
