# Maizet-PRACH build

SIGNOFF_CONFIG := signoff/maizet_prach.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG)
PYTHON ?= python3

include flow/flow.mk

.PHONY: all test model-check cases bench unit signoff-ci signoff-early signoff clean

all: bench

# reference model and its cases
model-check:
	$(PYTHON) tests/model/check_arith.py
	$(PYTHON) tests/model/check_cases.py
	$(PYTHON) model/generate_cases.py --check

cases:
	$(PYTHON) model/generate_cases.py

# top-level testbench on the RTL
bench:
	bash tests/bench/run.sh

# unit benches
unit:
	bash tests/unit/infra/run.sh
	bash tests/unit/extractor/run.sh
	bash tests/unit/covariance/run.sh
	bash tests/unit/inverter/run.sh
	bash tests/unit/correlator/run.sh
	bash tests/unit/detector/run.sh

# sign-off groups that need only the sources
signoff-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints and taps on the placed database
signoff-early: flow-place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# everything CI runs
test: model-check signoff-ci flow-check signoff-early

clean:
	rm -rf build/*
