# Implementation flow through global placement

FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4
# has no scan twin, so registers map to DFFHQNx1 and later swap to SDFHx1.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/maizet_prach/$(FLOW_VARIANT)

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-ci flow-gui flow-image flow-clean

flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

flow-place:
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-check: flow-place
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit -threads 2 \
	  scripts/check_floorplan.tcl

flow-ci: flow-check

flow-image: flow-place
	echo "read_db $(FLOW_RESULTS)/3_3_place_gp.odb" > $(FLOW_WORK)/placement_def.tcl
	echo "write_def $(FLOW_WORK)/placement.def" >> $(FLOW_WORK)/placement_def.tcl
	openroad -no_init -no_splash -exit -threads 2 $(FLOW_WORK)/placement_def.tcl
	python3 flow/scripts/placement_image.py $(FLOW_WORK)/placement.def runs/placement.png

flow-clean:
	$(FLOW_MAKE) clean_all

include $(dir $(FLOW_CONFIG))backend_targets.mk
