# Maizet-PRACH build

SIGNOFF_CONFIG := signoff/maizet_prach.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG)
PYTHON ?= python3

include flow/flow.mk

# make -n still runs every recipe line that calls $(MAKE). In these targets such a
# line also runs the command, the own checks or the ECO's stamp, so a dry run of them
# would judge or stamp a layout that it has not built: it is refused.
DRY_RUN_REFUSED = signoff own-checks flow-eco clock-slew
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
ifneq ($(filter $(DRY_RUN_REFUSED),$(MAKECMDGOALS)),)
$(error make -n would run the tools in $(filter $(DRY_RUN_REFUSED),$(MAKECMDGOALS)): run it without -n)
endif
endif

.PHONY: all test model-check stamp-check cases bench unit four-state signoff-ci signoff-early signoff own-checks clean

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

# four-state reset simulation on the RTL
four-state:
	bash scripts/four_state/run.sh rtl

# the project's own checks on the final layout
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
own-checks:
	@failed=0; \
	bash scripts/four_state/run.sh rtl || failed=$$((failed + 1)); \
	bash scripts/four_state/run.sh netlist $(FLOW_RESULTS)/6_final.v || failed=$$((failed + 1)); \
	SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v SCAN_CHAIN_FILE=$(FLOW_WORK)/reports/asap7/maizet_prach/$(FLOW_VARIANT)/scan_chains.txt \
	  bash scripts/scan_shift/run.sh || failed=$$((failed + 1)); \
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit -threads 4 scripts/check_exceptions.tcl || failed=$$((failed + 1)); \
	$(MAKE) clock-slew VIEWS_VARIANT=$(FLOW_VARIANT) || failed=$$((failed + 1)); \
	for corner in slow fast; do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=$$corner openroad -no_init -no_splash -exit -threads 4 scripts/check_layout.tcl \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS own checks"; else echo "FAIL own checks: $$failed failed"; exit 1; fi

# whole sign-off from a clean checkout: layout, views, the command and the own checks
# The timing ECO's layout is judged with its own configuration, which adds the
# frozen table against the base layout. SIGNOFF_VARIANT=base judges the base layout.
SIGNOFF_VARIANT ?= eco
SIGNOFF_LAYOUT_eco = flow-eco
SIGNOFF_LAYOUT_base = flow-final
SIGNOFF_CONFIG_eco = signoff/maizet_prach_eco.toml
SIGNOFF_CONFIG_base = $(SIGNOFF_CONFIG)
SIGNOFF_LAYOUT = $(SIGNOFF_LAYOUT_$(SIGNOFF_VARIANT))
SIGNOFF_RUN_CONFIG = $(SIGNOFF_CONFIG_$(SIGNOFF_VARIANT))
# --record renews runs/signoff.csv; SIGNOFF_FLAGS=--release judges the release bars
# instead (the command takes one or the other), and its record check then compares
# the figures with the committed runs/signoff.csv.
SIGNOFF_FLAGS ?= --record

signoff: $(SIGNOFF_LAYOUT)
	@test -n "$(SIGNOFF_LAYOUT)" || { echo "signoff: no layout named '$(SIGNOFF_VARIANT)'"; exit 1; }
	$(MAKE) views VIEWS_VARIANT=$(SIGNOFF_VARIANT)
	signoff run $(SIGNOFF_RUN_CONFIG) -D variant=$(SIGNOFF_VARIANT) \
	  $(SIGNOFF_FLAGS) --out build/signoff/maizet_prach; \
	status=$$?; \
	$(MAKE) own-checks FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) views-check VIEWS_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) views-check-bad VIEWS_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) pin-order VIEWS_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) pin-order-bad VIEWS_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	exit $$status

# content stamps of the flow's stages, on a good and a bad digest
stamp-check:
	bash tests/cases/flow_stamp/run.sh

# everything CI runs
test: model-check stamp-check signoff-ci flow-check flow-check-bad signoff-early

clean:
	rm -rf build/*
