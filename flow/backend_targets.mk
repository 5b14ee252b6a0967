# Implementation flow after placement, ECO and hand-off views

BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_NAME ?= maizet_prach

# ECO variant
# The ECO starts from the routed base database and writes a variant of its own,
# so that make can always rebuild the base from the frozen scripts.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_SPEF_DIR ?= $(BACKEND_ROOT)/build/signoff/$(DESIGN_NAME)/parasitics
ECO_HOLD_CELL ?= HB4xp67_ASAP7_75t_L
ECO_SETUP_RESERVE ?= 80
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

# Hand-off views
VIEWS_DIR ?= $(BACKEND_ROOT)/build/views
VIEWS_VARIANT ?= $(ECO_VARIANT)
VIEWS_CORNERS ?= slow fast
VIEWS_SDC ?= $(BACKEND_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
VIEWS_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(VIEWS_VARIANT)
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(VIEWS_VARIANT)

# Clock slew check
CLOCK_SLEW_CORNERS ?= slow typical fast
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_TYPICAL_PS ?= 60
CLOCK_SLEW_SDC_DIR ?= $(BACKEND_ROOT)/constraints

.PHONY: flow-cts flow-route flow-final flow-eco views views-abstract clock-slew

flow-cts:
	$(FLOW_MAKE) cts

flow-route: flow-cts
	$(FLOW_MAKE) route

flow-final: flow-route
	$(FLOW_MAKE) finish

flow-eco: flow-final
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_base.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_eco_base.spef
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_SETUP_RESERVE=$(ECO_SETUP_RESERVE)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds

views-abstract:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN_NAME).v

# Write each corner's Liberty in a session of its own
# With several corners loaded, every view gets the slow clock-to-output.
views-corner-%:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/views_corner.tcl RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC)

views: views-abstract $(addprefix views-corner-,$(VIEWS_CORNERS))
	@ls -l $(VIEWS_DIR)

# Check the clock slew at every corner and mode
clock-slew:
	@failed=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    $(VIEWS_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=7_clock_slew_$${corner}_$${mode} \
	      CORNERS=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_ODB=$(VIEWS_RESULTS)/6_final.odb \
	      CLOCK_SLEW_SDC=$(CLOCK_SLEW_SDC_DIR)/$(DESIGN_NAME)_$$mode.sdc \
	      CLOCK_SLEW_TYPICAL_PS=$(CLOCK_SLEW_TYPICAL_PS) || failed=$$((failed + 1)); \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS clock slew at every corner and mode"; \
	else echo "FAIL clock slew: $$failed corner and mode runs failed"; exit 1; fi
