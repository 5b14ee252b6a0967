# Implementation flow after placement, ECO and hand-off views

BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_NAME ?= maizet_prach

# ECO variant
# The ECO starts from the routed base database and writes a variant of its own,
# so that make can always rebuild the base from the frozen scripts.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_SETUP_RESERVE ?= 80
# The survey times each sign-off mode at each corner on the base layout. The ECO
# mends hold up to this target and clock pins above this slew, in ps; the
# sign-off bars are 0 ps of hold and 60 ps of clock slew at typical.
ECO_SURVEY_MODES ?= func shift
ECO_SURVEY_CORNERS ?= slow typical fast
ECO_SURVEYS = $(foreach m,$(ECO_SURVEY_MODES),$(foreach c,$(ECO_SURVEY_CORNERS),eco-survey-$(m)-$(c)))
ECO_SURVEY_JOBS ?= 3
ECO_HOLD_TARGET_PS ?= 8
ECO_CLOCK_SLEW_TARGET_PS ?= 56
# The ECO's threshold voltage swaps take every endpoint under this setup slack,
# and leave cells with less hold slack than ECO_SWAP_HOLD_PS at their output, in ps
ECO_SETUP_TARGET_PS ?= 3
ECO_SWAP_HOLD_PS ?= 30
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

# Clock buffers of the ECO
# A clock pin over ECO_CLOCK_SLEW_TARGET_PS at the typical corner whose net has it
# as its only load gets a buffer of ECO_CLOCK_BUFFER in front of it, on free sites
# within ECO_CLOCK_SEARCH_UM of the pin (eco_clock_insert.tcl). The touched nets are
# routed on a scratch copy cropped to windows of ECO_CLOCK_WINDOW_UM around them,
# with every other wire held, and spliced in; the router's threads are pinned.
ECO_CLOCK_BUFFER ?= BUFx4f_ASAP7_75t_R
ECO_CLOCK_SEARCH_UM ?= 8
ECO_CLOCK_WINDOW_UM ?= 20
ECO_CLOCK_ROUTE_THREADS ?= 4
ECO_CLOCK_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)/clock
ECO_CLOCK_FILES = ECO_NETS=$(ECO_RESULTS)/clock_nets.txt ECO_WIRES=$(ECO_RESULTS)/clock.wires

# Detailed route threads
# The router's memory peaked at 43.9 GB at 8 threads (run final_l1_d) and at
# 43.5 GB at 6 threads (layout l2) on a 47 GB machine, so fewer threads do not
# lower the peak much. The count is pinned so that runs repeat exactly. It is set
# here and not in backend.mk, which only the flow's own make reads: there it
# reached the route target empty, and the router then read the script's name as
# its thread count.
ROUTE_NUM_CORES ?= 6

# Hand-off views
VIEWS_DIR ?= $(BACKEND_ROOT)/build/views
VIEWS_VARIANT ?= $(ECO_VARIANT)
VIEWS_CORNERS ?= slow typical fast
VIEWS_MODES ?= func shift
VIEWS_SDC ?= $(BACKEND_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
VIEWS_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(VIEWS_VARIANT)
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(VIEWS_VARIANT)

# Logs and scratch files of the view runs stay beside the views, so that the
# variant's own folders are left as its flow wrote them.
VIEWS_RUN = $(VIEWS_MAKE) LOG_DIR=$(VIEWS_DIR)/logs OBJECTS_DIR=$(VIEWS_DIR)/objects \
  REPORTS_DIR=$(VIEWS_DIR)/reports VIEWS_DIR=$(VIEWS_DIR)

# View read-back and south pin order
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_CHECK_TOLERANCE_PS ?= 10
VIEWS_CHECK_SHIFT_PS ?= 25
PIN_ORDER_ODB ?= $(VIEWS_RESULTS)/6_final.odb
PIN_ORDER_LIST ?= $(BACKEND_ROOT)/flow/pins/south.txt
PIN_ORDER_BAD_LIST ?= $(BACKEND_ROOT)/tests/cases/pin_order/south_swapped.txt
PIN_TABLE ?= $(BACKEND_ROOT)/doc/integration_pins.rst
PIN_TABLE_LAYOUT ?= $(VIEWS_VARIANT)

# Clock slew check
CLOCK_SLEW_CORNERS ?= slow typical fast
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_TYPICAL_PS ?= 60
CLOCK_SLEW_SDC_DIR ?= $(BACKEND_ROOT)/constraints

# Content stamps
# A fresh checkout dates every source anew, so make would redo the whole flow
# although the build cache holds results of the same sources. scripts/flow_stamp.py
# writes a digest of what a stage reads (committed files, the settings below and
# the tools' versions) beside its results, and before the flow runs again gives
# results with an equal digest today's date, so that make keeps them. A stage whose
# digest differs runs again.
STAMP_TOOL = python3 $(BACKEND_ROOT)/scripts/flow_stamp.py
FLOW_STAMP_SETTINGS = "FLOW_DONT_USE=$(FLOW_DONT_USE)" "ROUTE_NUM_CORES=$(ROUTE_NUM_CORES)" \
  "FLOW_HOME=$(FLOW_HOME)" "FLOW_ARGS=$(FLOW_ARGS)"
FLOW_DIGEST = $(shell cd $(BACKEND_ROOT) && $(STAMP_TOOL) digest base $(FLOW_STAMP_SETTINGS))
ECO_STAMP_SETTINGS = "BASE=$(FLOW_DIGEST)" "FLOW_VARIANT=$(FLOW_VARIANT)" "ECO_SETUP_RESERVE=$(ECO_SETUP_RESERVE)" \
  "ECO_SURVEYS=$(ECO_SURVEYS)" "ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS)" \
  "ECO_CLOCK_SLEW_TARGET_PS=$(ECO_CLOCK_SLEW_TARGET_PS)" "ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS)" \
  "ECO_SWAP_HOLD_PS=$(ECO_SWAP_HOLD_PS)" "ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)" \
  "ECO_CLOCK_SEARCH_UM=$(ECO_CLOCK_SEARCH_UM)" "ECO_CLOCK_WINDOW_UM=$(ECO_CLOCK_WINDOW_UM)" \
  "ECO_CLOCK_ROUTE_THREADS=$(ECO_CLOCK_ROUTE_THREADS)"
ECO_DIGEST = $(shell cd $(BACKEND_ROOT) && $(STAMP_TOOL) digest eco $(ECO_STAMP_SETTINGS))
FLOW_STAMP_FOLDERS = $(foreach kind,logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT))

.PHONY: flow-cts flow-route flow-final flow-eco flow-eco-run eco-extract eco-repair eco-clock eco-clock-route eco-clock-check eco-clock-check-bad views views-abstract views-check route-memory \
  views-check-bad pin-order pin-order-bad pin-table clock-slew flow-stamp-record

# Without a digest (no git, say) make decides by dates alone.
flow-cts:
	$(if $(FLOW_DIGEST),$(STAMP_TOOL) restore $(FLOW_RESULTS) $(FLOW_DIGEST) $(FLOW_STAMP_FOLDERS),@echo "flow-cts: no content digest; make decides by dates")
	$(FLOW_MAKE) cts

flow-route: flow-cts
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb
	@test -n "$(ROUTE_NUM_CORES)" || { echo "flow-route: ROUTE_NUM_CORES is empty"; exit 1; }
	$(FLOW_MAKE) NUM_CORES=$(ROUTE_NUM_CORES) route

flow-final: flow-route
	$(FLOW_MAKE) finish
	$(MAKE) flow-stamp-record

# Stamp the finished base layout with its sources' digest
flow-stamp-record:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "flow-stamp-record: no $(FLOW_RESULTS)/6_final.odb"; exit 1; }
	@test -n "$(FLOW_DIGEST)" || { echo "flow-stamp-record: no content digest of the flow's sources"; exit 1; }
	$(STAMP_TOOL) record $(FLOW_RESULTS) $(FLOW_DIGEST)

# The ECO runs unless its variant holds a stamp of the same digest and every final
# file that the views and sign-off read.
ECO_FINAL_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds
flow-eco: flow-final
	@if [ -n "$(ECO_DIGEST)" ] && $(STAMP_TOOL) match $(ECO_RESULTS) $(ECO_DIGEST) $(ECO_FINAL_FILES); then \
	  echo "flow-eco: the stamp of $(ECO_RESULTS) matches, the ECO layout stands"; \
	else \
	  rm -f $(ECO_RESULTS)/.flow_stamp; \
	  $(MAKE) flow-eco-run && { [ -z "$(ECO_DIGEST)" ] || $(STAMP_TOOL) record $(ECO_RESULTS) $(ECO_DIGEST) $(ECO_FINAL_FILES); }; \
	fi

flow-eco-run:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_base.sdc
	mkdir -p $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
	cp $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)/scan_chains.txt \
	  $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)/scan_chains.txt
	$(MAKE) eco-extract
	$(MAKE) eco-clock
	$(MAKE) eco-extract
	$(MAKE) -j $(ECO_SURVEY_JOBS) $(ECO_SURVEYS)
	$(MAKE) eco-repair

# Clock buffers in front of slow clock pins, on the extracted base
# 6_clock_start.odb keeps the base; with buffers added, the spliced database
# becomes 6_eco_base.odb, the route checks judge it against the base, and the
# extraction runs again on it.
eco-clock:
	cp $(ECO_RESULTS)/6_eco_base.odb $(ECO_RESULTS)/6_clock_start.odb
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/eco_clock_insert.tcl RUN_LOG_NAME_STEM=6_eco_clock_insert \
	  CORNERS=typical ECO_CLOCK_SDC=$(BACKEND_ROOT)/constraints/$(DESIGN_NAME)_func.sdc \
	  ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_CLOCK_SLEW_TARGET_PS=$(ECO_CLOCK_SLEW_TARGET_PS) \
	  ECO_CLOCK_SEARCH_UM=$(ECO_CLOCK_SEARCH_UM)
	@if grep -qv '^#' $(ECO_RESULTS)/clock_nets.txt; then \
	  $(MAKE) eco-clock-route; \
	else \
	  echo "eco-clock: no clock pin over $(ECO_CLOCK_SLEW_TARGET_PS) ps with a net of its own, the base stands"; \
	fi

eco-clock-route:
	mkdir -p $(ECO_CLOCK_REPORTS)
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/refresh_route.tcl RUN_LOG_NAME_STEM=6_eco_clock_route \
	  ECO_DB=$(ECO_RESULTS)/6_clock_edit.odb $(ECO_CLOCK_FILES) ECO_REPORT_DIR=$(ECO_CLOCK_REPORTS) \
	  ECO_MARGIN=$(ECO_CLOCK_WINDOW_UM) ECO_THREADS=$(ECO_CLOCK_ROUTE_THREADS)
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/refresh_splice.tcl RUN_LOG_NAME_STEM=6_eco_clock_splice \
	  ECO_PATCHED_DB=$(ECO_RESULTS)/6_clock_edit.odb $(ECO_CLOCK_FILES) ECO_OUT_DB=$(ECO_RESULTS)/6_eco_base.odb
	$(MAKE) eco-clock-check

# The new wires join every pin of their nets and leave no marker of the router's
# checker near them that the database before them lacked, and every other net and
# cell is as in the base.
ECO_CLOCK_CHECK_DB ?= $(ECO_RESULTS)/6_eco_base.odb
ECO_CLOCK_CHECK_DIR ?= $(ECO_CLOCK_REPORTS)
eco-clock-check:
	mkdir -p $(ECO_CLOCK_CHECK_DIR)/before
	printf '# no nets\n' > $(ECO_CLOCK_CHECK_DIR)/no_nets.txt
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/refresh_check.tcl RUN_LOG_NAME_STEM=6_eco_clock_check_before \
	  LOG_DIR=$(ECO_CLOCK_CHECK_DIR) ECO_CHECK_DB=$(ECO_RESULTS)/6_clock_edit.odb ECO_NETS=$(ECO_CLOCK_CHECK_DIR)/no_nets.txt \
	  ECO_WIRES=$(ECO_RESULTS)/clock.wires ECO_DRC_SCOPE=wires ECO_REPORT_DIR=$(ECO_CLOCK_CHECK_DIR)/before
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/refresh_check.tcl RUN_LOG_NAME_STEM=6_eco_clock_check \
	  LOG_DIR=$(ECO_CLOCK_CHECK_DIR) ECO_CHECK_DB=$(ECO_CLOCK_CHECK_DB) ECO_NETS=$(ECO_RESULTS)/clock_nets.txt \
	  ECO_WIRES=$(ECO_RESULTS)/clock.wires ECO_DRC_SCOPE=wires ECO_REPORT_DIR=$(ECO_CLOCK_CHECK_DIR) \
	  ECO_DRC_BASELINE=$(ECO_CLOCK_CHECK_DIR)/before/check_drc.rpt
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/refresh_dump.tcl RUN_LOG_NAME_STEM=6_eco_clock_dump_start \
	  LOG_DIR=$(ECO_CLOCK_CHECK_DIR) ECO_DUMP_DB=$(ECO_RESULTS)/6_clock_start.odb ECO_DUMP_FILE=$(ECO_CLOCK_CHECK_DIR)/start.dump
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/refresh_dump.tcl RUN_LOG_NAME_STEM=6_eco_clock_dump_routed \
	  LOG_DIR=$(ECO_CLOCK_CHECK_DIR) ECO_DUMP_DB=$(ECO_CLOCK_CHECK_DB) ECO_DUMP_FILE=$(ECO_CLOCK_CHECK_DIR)/routed.dump
	python3 $(BACKEND_ROOT)/flow/scripts/refresh_compare.py $(ECO_CLOCK_CHECK_DIR)/start.dump \
	  $(ECO_CLOCK_CHECK_DIR)/routed.dump $(ECO_RESULTS)/clock_nets.txt $(ECO_RESULTS)/clock_cells.txt

# The clock route checks must fail on broken copies of the spliced database, each
# for its own reason: a new wire missing a segment (an open net), an M2 patch on a
# new wire (a new marker of the router's checker), a held net missing a segment (a
# changed held net), a moved clock buffer (its nets open) and a moved cell of the
# base away from the touched nets (a moved cell). A copy that cannot be written, a
# check that stops without its result line, or a failure without the expected line
# fails this target. Everything goes into ECO_CLOCK_BAD_DIR.
ECO_CLOCK_BAD_DIR = $(ECO_RESULTS)/clock_bad
ECO_CLOCK_BAD_MODES = drop_route_segment widen_route_via drop_held_segment move_instance move_held_instance
eco-clock-check-bad:
	rm -rf $(ECO_CLOCK_BAD_DIR)
	mkdir -p $(ECO_CLOCK_BAD_DIR)
	@failed=0; \
	for mode in $(ECO_CLOCK_BAD_MODES); do \
	  case $$mode in \
	    drop_route_segment) expect='^\[eco\].* OPEN ' ;; \
	    widen_route_via)    expect='^ *NEW: violation' ;; \
	    drop_held_segment)  expect='^ *CHANGED ' ;; \
	    move_instance)      expect='^\[eco\].* OPEN ' ;; \
	    move_held_instance) expect='^ *MOVED ' ;; \
	  esac; \
	  if ! $(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/tests/cases/refresh_route/break_db.tcl \
	       RUN_LOG_NAME_STEM=break_$$mode LOG_DIR=$(ECO_CLOCK_BAD_DIR) \
	       ECO_BREAK_IN=$(ECO_RESULTS)/6_eco_base.odb ECO_NETS=$(ECO_RESULTS)/clock_nets.txt \
	       ECO_BREAK_INST=eco_clock_buffer_0 ECO_BREAK_MODE=$$mode ECO_BREAK_OUT=$(ECO_CLOCK_BAD_DIR)/$$mode.odb \
	       > $(ECO_CLOCK_BAD_DIR)/$$mode.break.log 2>&1; then \
	    echo "FAIL eco-clock-check-bad: no broken copy $$mode, see $(ECO_CLOCK_BAD_DIR)/$$mode.break.log"; \
	    failed=1; \
	  elif $(MAKE) eco-clock-check ECO_CLOCK_CHECK_DB=$(ECO_CLOCK_BAD_DIR)/$$mode.odb \
	       ECO_CLOCK_CHECK_DIR=$(ECO_CLOCK_BAD_DIR)/$$mode > $(ECO_CLOCK_BAD_DIR)/$$mode.log 2>&1; then \
	    echo "FAIL eco-clock-check-bad: the checks passed $$mode"; failed=1; \
	  elif ! grep -Eq "$$expect" $(ECO_CLOCK_BAD_DIR)/$$mode.log; then \
	    echo "FAIL eco-clock-check-bad: $$mode failed without its expected line, see $(ECO_CLOCK_BAD_DIR)/$$mode.log"; \
	    failed=1; \
	  else \
	    echo "PASS eco-clock-check-bad: $$mode rejected"; \
	    grep -E "$$expect" $(ECO_CLOCK_BAD_DIR)/$$mode.log | head -3; \
	    grep -E '^\[eco\].*result:|^\[compare\] (instances|held nets|result)' $(ECO_CLOCK_BAD_DIR)/$$mode.log; \
	  fi; \
	  rm -f $(ECO_CLOCK_BAD_DIR)/$$mode.odb $(ECO_CLOCK_BAD_DIR)/$$mode/*.dump; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS eco-clock-check-bad: every broken copy fails for its own reason"; \
	else exit 1; fi

# Memory of the detailed route
# The flow's route step runs again on a copy of the base layout's global route,
# with the heap sampler loaded (scripts/memory/malloc_sampler.c), and is stopped
# once the router reports ROUTE_MEMORY_STOP_PERCENT of its first iteration. The
# sampler's table and the router's log are kept in the variant's folders.
# ROUTE_MEMORY_TRIM=1 has the sampler give free pages back at each sample.
ROUTE_MEMORY_VARIANT ?= memory
ROUTE_MEMORY_STOP_PERCENT ?= 30
ROUTE_MEMORY_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(ROUTE_MEMORY_VARIANT)
ROUTE_MEMORY_LOG = $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/$(ROUTE_MEMORY_VARIANT)/5_2_route.tmp.log
route-memory:
	rm -rf $(ROUTE_MEMORY_RESULTS) $(dir $(ROUTE_MEMORY_LOG))
	mkdir -p $(ROUTE_MEMORY_RESULTS)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(ROUTE_MEMORY_RESULTS)/
	gcc -O2 -Wall -shared -fPIC -o $(ROUTE_MEMORY_RESULTS)/malloc_sampler.so \
	  $(BACKEND_ROOT)/scripts/memory/malloc_sampler.c -lpthread
	$(if $(ROUTE_MEMORY_TRIM),MALLOC_SAMPLER_TRIM=1) \
	MALLOC_SAMPLER_OUT=$(ROUTE_MEMORY_RESULTS)/heap.csv MALLOC_SAMPLER_COMMAND=openroad.bin \
	  MALLOC_SAMPLER_SECONDS=10 LD_PRELOAD=$(ROUTE_MEMORY_RESULTS)/malloc_sampler.so \
	  $(FLOW_MAKE) FLOW_VARIANT=$(ROUTE_MEMORY_VARIANT) NUM_CORES=$(ROUTE_NUM_CORES) do-5_2_route & \
	route=$$!; \
	until grep -q "Completing $(ROUTE_MEMORY_STOP_PERCENT)% with" $(ROUTE_MEMORY_LOG) 2>/dev/null; do \
	  kill -0 $$route 2>/dev/null || { echo "route-memory: the router ended before $(ROUTE_MEMORY_STOP_PERCENT)%"; exit 1; }; \
	  sleep 10; \
	done; \
	for process in $$(pgrep -x openroad.bin); do \
	  tr '\0' ' ' < /proc/$$process/cmdline | grep -q "/$(ROUTE_MEMORY_VARIANT)/5_2_route" && kill $$process; \
	done; \
	wait $$route; \
	grep -E "DRT-0195|Completing|memory" $(dir $(ROUTE_MEMORY_LOG))5_2_route*.log | tail -20

# Each step of the ECO can be run again on its own, from the step before.
eco-extract:
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract

eco-survey-%:
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/eco_survey.tcl \
	  RUN_LOG_NAME_STEM=6_eco_survey_$* CORNERS=$(lastword $(subst -, ,$*)) \
	  ECO_SURVEY_MODE=$(firstword $(subst -, ,$*)) \
	  ECO_SURVEY_SDC=$(BACKEND_ROOT)/constraints/$(DESIGN_NAME)_$(firstword $(subst -, ,$*)).sdc \
	  ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) ECO_CLOCK_SLEW_TARGET_PS=$(ECO_CLOCK_SLEW_TARGET_PS)

eco-repair:
	$(ECO_MAKE) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SETUP_RESERVE=$(ECO_SETUP_RESERVE) \
	  ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) \
	  ECO_SWAP_HOLD_PS=$(ECO_SWAP_HOLD_PS) \
	  ECO_SURVEYS="$(ECO_SURVEYS:eco-survey-%=%)"
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds

views-abstract:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN_NAME).v

# Write each corner's Liberty in a session of its own
# With several corners loaded, every view gets the slow clock-to-output.
views-corner-%:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scripts/views_corner.tcl RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* VIEWS_SDC=$(VIEWS_SDC)

# Write each mode's constraints on the built tree, with the slow parasitics
views-sdc-%: views-corner-slow
	$(VIEWS_RUN) run RUN_SCRIPT=$(BACKEND_ROOT)/scripts/views/mode_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$* \
	  CORNERS=slow VIEWS_MODE=$* VIEWS_MODE_SDC=$(BACKEND_ROOT)/constraints/$(DESIGN_NAME)_$*.sdc

views: views-abstract $(addprefix views-corner-,$(VIEWS_CORNERS)) $(addprefix views-sdc-,$(VIEWS_MODES))
	@ls -l $(VIEWS_DIR)

# Read the views back
# Flat timing of the final netlist with its parasitics in OpenSTA, then the LEF and
# Liberty with the block as a black box, in OpenSTA and in OpenROAD, and each mode's
# constraints on the flat netlist.
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR); failed=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CORNER=$$corner \
	    sta -no_init -no_splash -exit -threads 4 $(BACKEND_ROOT)/scripts/views/flat_timing.tcl \
	    > $(VIEWS_CHECK_DIR)/flat_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^(PASS|FAIL|Flat|Error)' $(VIEWS_CHECK_DIR)/flat_$$corner.log; \
	  for tool in sta openroad; do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CORNER=$$corner \
	      VIEWS_CHECK_TOLERANCE_PS=$(VIEWS_CHECK_TOLERANCE_PS) \
	      $$tool -no_init -no_splash -exit -threads 2 $(BACKEND_ROOT)/scripts/views/view_timing.tcl \
	      > $(VIEWS_CHECK_DIR)/view_$${corner}_$$tool.log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(PASS|FAIL|View|Note|Error)' $(VIEWS_CHECK_DIR)/view_$${corner}_$$tool.log; \
	  done; \
	  for mode in $(VIEWS_MODES); do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      sta -no_init -no_splash -exit -threads 4 $(BACKEND_ROOT)/scripts/views/sdc_timing.tcl \
	      > $(VIEWS_CHECK_DIR)/sdc_$${mode}_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(PASS|FAIL|Constraints|Error)' $(VIEWS_CHECK_DIR)/sdc_$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS views read back at $(VIEWS_CHECK_CORNERS)"; \
	else echo "FAIL views read-back: $$failed runs failed"; exit 1; fi

# Show that the read-back fails on bad views
# A Liberty view with late tone arcs and an abstract with tone_valid and tone_ready
# swapped must each fail on their own item.
views-check-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	tclsh $(BACKEND_ROOT)/scripts/views/shift_arcs.tcl $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib \
	  $(VIEWS_CHECK_DIR)/bad/$(DESIGN_NAME)_slow.lib tone_ $(VIEWS_CHECK_SHIFT_PS)
	tclsh $(BACKEND_ROOT)/scripts/views/swap_pins.tcl $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  $(VIEWS_CHECK_DIR)/bad/$(DESIGN_NAME).lef tone_valid tone_ready
	@failed=0; \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CORNER=slow \
	  VIEWS_LIB=$(VIEWS_CHECK_DIR)/bad/$(DESIGN_NAME)_slow.lib VIEWS_CHECK_TOLERANCE_PS=$(VIEWS_CHECK_TOLERANCE_PS) \
	  sta -no_init -no_splash -exit -threads 2 $(BACKEND_ROOT)/scripts/views/view_timing.tcl \
	  > $(VIEWS_CHECK_DIR)/bad/view_liberty.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(VIEWS_CHECK_DIR)/bad/view_liberty.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  tone setup' $(VIEWS_CHECK_DIR)/bad/view_liberty.log; then \
	  echo "PASS read-back rejects a view whose tone arcs are $(VIEWS_CHECK_SHIFT_PS) ps late"; \
	else \
	  echo "FAIL read-back did not reject a view whose tone arcs are $(VIEWS_CHECK_SHIFT_PS) ps late"; failed=1; \
	fi; \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CORNER=slow \
	  VIEWS_LEF=$(VIEWS_CHECK_DIR)/bad/$(DESIGN_NAME).lef VIEWS_CHECK_TOLERANCE_PS=$(VIEWS_CHECK_TOLERANCE_PS) \
	  openroad -no_init -no_splash -exit -threads 2 $(BACKEND_ROOT)/scripts/views/view_timing.tcl \
	  > $(VIEWS_CHECK_DIR)/bad/view_lef.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(VIEWS_CHECK_DIR)/bad/view_lef.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  lef signal pins' $(VIEWS_CHECK_DIR)/bad/view_lef.log; then \
	  echo "PASS read-back rejects an abstract with tone_valid and tone_ready swapped"; \
	else \
	  echo "FAIL read-back did not reject an abstract with tone_valid and tone_ready swapped"; failed=1; \
	fi; \
	exit $$failed

# Check the south pins of the routed layout against the front end's list
pin-order:
	PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_LIST=$(PIN_ORDER_LIST) \
	  openroad -no_init -no_splash -exit -threads 2 $(BACKEND_ROOT)/scripts/pin_order/check_south.tcl

# Show that the pin order check fails on a list with one swapped pair
# Only a failure of the order itself counts.
pin-order-bad:
	@PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_LIST=$(PIN_ORDER_BAD_LIST) \
	  openroad -no_init -no_splash -exit -threads 2 $(BACKEND_ROOT)/scripts/pin_order/check_south.tcl \
	  > $(VIEWS_DIR)/pin_order_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|  )' $(VIEWS_DIR)/pin_order_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  south pin order' $(VIEWS_DIR)/pin_order_bad.log; then \
	  echo "PASS pin order check rejects $(notdir $(PIN_ORDER_BAD_LIST))"; \
	else \
	  echo "FAIL pin order check did not reject the order of $(notdir $(PIN_ORDER_BAD_LIST))"; exit 1; \
	fi

# Write the pin table of the integration guide from the views' pin list
# PIN_TABLE_LAYOUT names the layout in the table, by its run name.
pin-table:
	tclsh $(BACKEND_ROOT)/scripts/views/pin_table.tcl $(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv $(PIN_TABLE_LAYOUT) $(PIN_TABLE)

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
