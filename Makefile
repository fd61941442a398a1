# Margay-PQE build

CONFIG := signoff/margay_pqe.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test model-test cases bench function xprop early signoff clean

all: test

include tools/flow.mk

# Reference model and vectors
model-test:
	python3 -m pytest -q model

cases:
	python3 tests/gen_cases.py

# Testbench, coverage and mutants through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# Four-state reset check
xprop:
	tools/xprop.sh

# Constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# Every check that CI runs, with a closing count
test:
	scripts/run_checks.sh

clean:
	rm -rf build/*
