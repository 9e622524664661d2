# thornaby-dtwa build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
PROJECT_ROOT := $(CURDIR)
include flow/common/views.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES)

.PHONY: help
help:
	@echo "make part-synth | part-floorplan | part-place | part-check | part-views_placed | part-cts | part-grt | part-route | part-finish | part-views"
	@echo "make top-synth | top-floorplan | top-place | top-cts | top-grt | top-route | top-finish | top-views"
	@echo "make ci        what CI runs"
	@echo "make signoff   every level from RTL to GDS, then sign-off"
	@echo "make handoff   the views for chip integration, after make signoff"

# Stage stamps
# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a hash file that is rewritten only when the hash of its
# inputs differs, and a done file that follows the hash and the stage before.
.PHONY: FORCE
FORCE:

define input_hash
	@mkdir -p $(@D)
	@sha256sum $(1) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Partition
PART_CONFIG = $(PROJECT_ROOT)/flow/dtwa_part/config.mk
PART_WORK = $(PROJECT_ROOT)/build/dtwa_part
PART_RESULTS = $(PART_WORK)/results/sky130hd/dtwa_part/base
PART_STAMPS = $(PART_WORK)/stamps
PART_VIEWS = $(PART_WORK)/abstract
PART_VIEWS_PLACED = $(PART_WORK)/abstract_placed
PART_FLOW = $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK)

PART_SOURCES = rtl/dtwa_part.sv rtl/lane.sv rtl/clock_gate.sv
part_synth_inputs = $(PART_SOURCES) flow/dtwa_part/config.mk flow/dtwa_part/flow.sdc flow/dtwa_part/func.sdc
part_floorplan_inputs = flow/dtwa_part/die_area.tcl flow/dtwa_part/pins.tcl flow/dtwa_part/pdn.tcl flow/common/scan_swap.tcl
part_place_inputs = flow/common/scan_stitch.tcl flow/dtwa_part/port_drivers.tcl flow/common/tie_padding.tcl flow/common/supply_connect.tcl flow/dtwa_part/post_detail_place.tcl
part_check_inputs = flow/common/check_placed.tcl flow/dtwa_part/shift.sdc
part_cts_inputs = flow/dtwa_part/post_cts.tcl flow/common/post_cts.tcl
part_grt_inputs = flow/dtwa_part/pre_global_route.tcl
part_route_inputs =
part_finish_inputs =
part_views_inputs = flow/common/write_views.tcl flow/common/views.mk
part_views_placed_inputs = flow/common/write_views.tcl flow/common/views.mk

$(PART_STAMPS)/%.hash: FORCE
	$(call input_hash,$(part_$*_inputs))

$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.hash
	$(PART_FLOW) clean_synth
	$(PART_FLOW) synth
	touch $@

$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.hash $(PART_STAMPS)/synth.done
	$(PART_FLOW) do-floorplan
	touch $@

$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.hash $(PART_STAMPS)/floorplan.done
	$(PART_FLOW) do-place
	touch $@

$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.hash $(PART_STAMPS)/place.done
	$(PART_FLOW) do-cts
	touch $@

$(PART_STAMPS)/grt.done: $(PART_STAMPS)/grt.hash $(PART_STAMPS)/cts.done
	$(PART_FLOW) do-grt
	touch $@

$(PART_STAMPS)/route.done: $(PART_STAMPS)/route.hash $(PART_STAMPS)/grt.done
	$(PART_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(PART_STAMPS)/finish.done: $(PART_STAMPS)/finish.hash $(PART_STAMPS)/route.done
	$(PART_FLOW) do-finish
	$(PART_FLOW) do-gds
	touch $@

# Placed checks, once for each mode's constraints at its own corner
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
PART_CHECK = CHECK_ODB=$(PART_RESULTS)/3_place.odb CHECK_SUPPLIES="VDD VSS" openroad -no_init -threads $(NUM_CORES) -exit flow/common/check_placed.tcl

$(PART_STAMPS)/check.done: $(PART_STAMPS)/check.hash $(PART_STAMPS)/place.done
	mkdir -p $(PART_WORK)/check
	CHECK_SDC=flow/dtwa_part/func.sdc CHECK_LIBS=$(SLOW_LIB) CHECK_REPORT=$(PART_WORK)/check/func.rpt \
	  $(PART_CHECK) > $(PART_WORK)/check/func.log 2>&1 || { grep -v "^\[INFO" $(PART_WORK)/check/func.log | tail -40; exit 1; }
	CHECK_SDC=flow/dtwa_part/shift.sdc CHECK_LIBS=$(FAST_LIB) CHECK_REPORT=$(PART_WORK)/check/shift.rpt \
	  $(PART_CHECK) > $(PART_WORK)/check/shift.log 2>&1 || { grep -v "^\[INFO" $(PART_WORK)/check/shift.log | tail -40; exit 1; }
	touch $@

# Hand-off views, one timing view a corner in a session of its own
# Views of the placed partition let the top synthesize and place early. The
# routed views read the sign-off's own extraction of their corner, given as
# the folder of its SPEF files.
view_corner = $$(case $$corner in slow) echo ss_100C_1v60;; typ) echo tt_025C_1v80;; *) echo ff_n40C_1v95;; esac)
part_views = for corner in slow typ fast; do \
	  VIEW_LOAD_LIMITS=1 VIEW_STAGE=$(1) VIEW_CORNER=$$corner VIEW_NAME=dtwa_part VIEW_RESULTS=$(3) VIEW_OUT=$(2) \
	  VIEW_INPUT_TRANSITION=$(VIEW_INPUT_TRANSITION) VIEW_CLOCK_TRANSITION=$(VIEW_CLOCK_TRANSITION) \
	  $(if $(4),VIEW_SPEF=$(4)/$(view_corner).spef) \
	  VIEW_SDC=flow/dtwa_part/func.sdc VIEW_LIB=$(KIT_LIB)/sky130_fd_sc_hd__$(view_corner).lib \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/common/write_views.tcl > $(2)/views_$$corner.log 2>&1 || exit 1; \
	  $(call no_error_lines,$(2)/views_$$corner.log); \
	done

# A hand-off view whose log carries an error line is refused.
no_error_lines = if grep -q '^\[ERROR' $(1); then grep '^\[ERROR' $(1); echo "error lines in $(1)"; exit 1; fi

# The sign-off's extraction of a level, in a folder of its own
signoff_parasitics = signoff run signoff/$(1).toml --only parasitics -j $(NUM_CORES) --out $(2) > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }; \
	for spef in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  [ -s $(2)/parasitics/$$spef.spef ] || { echo "no extraction at $$spef in $(2)"; exit 1; }; \
	done

$(PART_STAMPS)/views_placed.done: $(PART_STAMPS)/views_placed.hash $(PART_STAMPS)/place.done
	mkdir -p $(PART_VIEWS_PLACED)
	$(call part_views,3_place,$(PART_VIEWS_PLACED),$(PART_RESULTS))
	touch $@


# ECO on the routed partition
# The ECO reads a copy of the final database in its own work folder, writes
# 6_1_fill.odb there, and lets the flow's own final report and GDS steps
# write the final files from it.
PART_ECO_WORK = $(PROJECT_ROOT)/build/dtwa_part_eco
PART_ECO_RESULTS = $(PART_ECO_WORK)/results/sky130hd/dtwa_part/base
PART_ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_ECO_WORK)
PART_ECO = NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(PROJECT_ROOT) ECO_WORK=$(PART_ECO_WORK) ECO_RESULTS=$(PART_ECO_RESULTS) \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dtwa_part/eco.tcl
part_eco_inputs = flow/dtwa_part/eco.tcl flow/dtwa_part/flow.sdc flow/dtwa_part/func.sdc flow/common/tie_padding.tcl flow/common/eco_extract.tcl flow/common/eco_reroute.tcl \
	flow/common/eco_estimate.tcl

$(PART_STAMPS)/eco.done: $(PART_STAMPS)/eco.hash $(PART_STAMPS)/finish.done
	rm -rf $(PART_ECO_WORK)
	mkdir -p $(PART_ECO_WORK)/input $(PART_ECO_RESULTS)
	cp $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.sdc $(PART_ECO_WORK)/input/
	ECO_EXTRACT=1 $(PART_ECO) > $(PART_ECO_WORK)/eco_extract.log 2>&1 || { tail -40 $(PART_ECO_WORK)/eco_extract.log; exit 1; }
	$(PART_ECO) > $(PART_ECO_WORK)/eco.log 2>&1 || { tail -40 $(PART_ECO_WORK)/eco.log; exit 1; }
	cp $(PART_ECO_WORK)/input/6_final.sdc $(PART_ECO_RESULTS)/6_1_fill.sdc
	cp $(PART_ECO_WORK)/input/6_final.sdc $(PART_ECO_RESULTS)/6_final.sdc
	$(PART_ECO_FLOW) do-6_report
	$(PART_ECO_FLOW) do-gds
	touch $@

# The hand-off views come from the ECO's final database.
PART_RC = $(PART_WORK)/signoff_rc
$(PART_STAMPS)/views.done: $(PART_STAMPS)/views.hash $(PART_STAMPS)/eco.done
	mkdir -p $(PART_VIEWS)
	$(call signoff_parasitics,dtwa_part,$(PART_RC))
	$(call part_views,6_final,$(PART_VIEWS),$(PART_ECO_RESULTS),$(PART_RC)/parasitics)
	cp $(PART_ECO_RESULTS)/6_final.gds $(PART_VIEWS)/dtwa_part.gds
	cp $(PART_ECO_RESULTS)/6_final.v $(PART_VIEWS)/dtwa_part.v
	cp $(PART_ECO_RESULTS)/6_final.spef $(PART_VIEWS)/dtwa_part.spef
	cp flow/dtwa_part/func.sdc flow/dtwa_part/shift.sdc $(PART_VIEWS)/
	touch $@

PART_STAGES = synth floorplan place check views_placed cts grt route finish eco views
.PHONY: $(addprefix part-,$(PART_STAGES))
$(addprefix part-,$(PART_STAGES)): part-%: $(PART_STAMPS)/%.done

# ---------------------------------------------------------------------------
# Top level
# The top's flow reads the partition's final views from build/dtwa_part/abstract.
# CI sets TOP_PART_VIEWS to the placed partition's views, so that the top
# synthesizes without a routed partition.
TOP_CONFIG = $(PROJECT_ROOT)/flow/dtwa/config.mk
TOP_WORK = $(PROJECT_ROOT)/build/dtwa
TOP_RESULTS = $(TOP_WORK)/results/sky130hd/dtwa/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_VIEWS = $(TOP_WORK)/views
TOP_PART_VIEWS ?= $(PART_VIEWS)
# The stage that writes those views. Synthesis hashes them, so its hash
# waits for them: without this, `make top-finish` in a clean checkout
# synthesized before the partition's views existed.
TOP_PART_STAMP ?= $(PART_STAMPS)/views.done
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) PART_VIEWS=$(TOP_PART_VIEWS)

top_synth_inputs = $(sort $(wildcard rtl/*.sv)) flow/dtwa/config.mk flow/dtwa/flow.sdc flow/dtwa/sram_views.tcl \
                   $(wildcard $(TOP_PART_VIEWS)/dtwa_part.lef $(TOP_PART_VIEWS)/dtwa_part_*.lib)
top_floorplan_inputs = flow/dtwa/floorplan.mk flow/dtwa/floorplan.tcl flow/dtwa/pdn.tcl flow/dtwa/pins.tcl \
                       flow/common/scan_swap.tcl flow/dtwa/func.sdc
top_place_inputs = flow/dtwa/pre_global_place.tcl flow/dtwa/route_adjustments.tcl flow/dtwa/post_global_place.tcl flow/dtwa/steering.tcl \
                   flow/common/scan_stitch.tcl flow/dtwa/feedthroughs.tcl flow/common/tie_padding.tcl flow/dtwa/padding.tcl \
                   flow/dtwa/layer_rc.tcl
top_cts_inputs = flow/dtwa/clock_tree.tcl flow/dtwa/clock_balance.tcl flow/dtwa/layer_rc.tcl flow/dtwa/post_cts.tcl flow/common/post_cts.tcl \
                 flow/dtwa/padding.tcl
top_grt_inputs = flow/dtwa/pre_global_route.tcl flow/dtwa/route_adjustments.tcl flow/dtwa/clock_balance.tcl flow/dtwa/layer_rc.tcl flow/dtwa/padding.tcl
top_route_inputs =
top_finish_inputs =
top_views_inputs = flow/common/write_views.tcl flow/common/views.mk flow/dtwa/abstract.tcl

$(TOP_STAMPS)/%.hash: FORCE
	$(call input_hash,$(top_$*_inputs))
$(TOP_STAMPS)/synth.hash: $(TOP_PART_STAMP)

# Synthesis reads the partition as a black box through its views.
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	$(TOP_FLOW) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(TOP_FLOW) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done
	$(TOP_FLOW) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash $(TOP_STAMPS)/cts.done
	$(TOP_FLOW) do-grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/grt.done
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_STAMPS)/finish.done: $(TOP_STAMPS)/finish.hash $(TOP_STAMPS)/route.done
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	touch $@

# ECO on the routed top, as for the partition
# The views, the sign-off and the own checks read the ECO's final database.
TOP_ECO_WORK = $(PROJECT_ROOT)/build/dtwa_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/sky130hd/dtwa/base
TOP_ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_WORK) PART_VIEWS=$(TOP_PART_VIEWS)
TOP_ECO = NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(PROJECT_ROOT) ECO_WORK=$(TOP_ECO_WORK) ECO_RESULTS=$(TOP_ECO_RESULTS) \
	PART_VIEWS=$(TOP_PART_VIEWS) SRAM_VIEWS=$(TOP_WORK)/sram \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dtwa/eco.tcl
top_eco_inputs = flow/dtwa/eco.tcl flow/dtwa/flow.sdc flow/dtwa/func.sdc flow/common/tie_padding.tcl flow/common/eco_extract.tcl flow/common/eco_reroute.tcl \
	flow/common/eco_estimate.tcl flow/dtwa/clock_slew.tcl flow/dtwa/eco_clock_slew.tcl

# Clock-pin slew at the typical corner, which the ECO's corners do not
# judge, on the database that the next round starts from. The flow holds it
# to 0.135 ns, 15 ps under the sign-off bar of 150 ps, for the difference
# between this extraction and sign-off's own; the next round mends the nets
# that the check lists (flow/dtwa/clock_slew.tcl).
TOP_CLOCK_SLEW_LIMIT = 0.135
top_clock_slew = CLOCK_SLEW_ODB=$(1) CLOCK_SLEW_OUT=$(TOP_ECO_WORK)/clock_slew.txt CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_LIMIT) \
	NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(PROJECT_ROOT) PART_VIEWS=$(TOP_PART_VIEWS) SRAM_VIEWS=$(TOP_WORK)/sram \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dtwa/clock_slew.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Each finished round is saved in $(TOP_ECO_SAVED) with a key of the ECO's
# inputs and thread count, and a stopped build resumes after the last saved
# round when the key still matches. A round that was cut off left its own
# files half written, so the run never resumes from the work folder itself.
TOP_ECO_SAVED = $(PROJECT_ROOT)/build/dtwa_eco_saved
TOP_ECO_ROUND_FILES = $(TOP_ECO_RESULTS)/6_1_fill.odb $(addprefix $(TOP_ECO_WORK)/,after_slow.spef after_fast.spef violations.txt setup_violations.txt clock_slew.txt clock_mended.txt)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/finish.done
	rm -rf $(TOP_ECO_WORK)
	mkdir -p $(TOP_ECO_WORK)/input $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_WORK)/input/
	save_round() { rm -rf $(TOP_ECO_SAVED).new && mkdir -p $(TOP_ECO_SAVED).new && cp $(TOP_ECO_ROUND_FILES) $(TOP_ECO_SAVED).new/ \
	  && echo "$$key" > $(TOP_ECO_SAVED).new/key && echo $$round > $(TOP_ECO_SAVED).new/round \
	  && rm -rf $(TOP_ECO_SAVED) && mv $(TOP_ECO_SAVED).new $(TOP_ECO_SAVED); }; \
	key="$$( { echo threads $(NUM_CORES); sha256sum $(TOP_STAMPS)/eco.hash $(TOP_RESULTS)/6_final.odb $(TOP_PART_VIEWS)/dtwa_part_slow.lib \
	  $(TOP_PART_VIEWS)/dtwa_part_fast.lib $(TOP_PART_VIEWS)/dtwa_part_typ.lib $(TOP_SRAM_LIBS) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)"; \
	if [ -f $(TOP_ECO_SAVED)/round ] && [ "$$(cat $(TOP_ECO_SAVED)/key)" = "$$key" ]; then \
	  round=$$(cat $(TOP_ECO_SAVED)/round); \
	  echo "ECO: resumes after round $$round, from $(TOP_ECO_SAVED)"; \
	  cp $(TOP_ECO_SAVED)/6_1_fill.odb $(TOP_ECO_RESULTS)/; \
	  cp $(addprefix $(TOP_ECO_SAVED)/,after_slow.spef after_fast.spef violations.txt setup_violations.txt clock_slew.txt clock_mended.txt) $(TOP_ECO_WORK)/; \
	else \
	  rm -rf $(TOP_ECO_SAVED); \
	  ECO_EXTRACT=1 $(TOP_ECO) > $(TOP_ECO_WORK)/eco_extract.log 2>&1 || { tail -40 $(TOP_ECO_WORK)/eco_extract.log; exit 1; }; \
	  $(call top_clock_slew,$(TOP_ECO_WORK)/input/6_final.odb,$(TOP_ECO_WORK)/clock_slew_input.log); \
	  $(TOP_ECO) > $(TOP_ECO_WORK)/eco.log 2>&1 || { tail -40 $(TOP_ECO_WORK)/eco.log; exit 1; }; \
	  $(call top_clock_slew,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_ECO_WORK)/clock_slew_round0.log); \
	  round=0; \
	  save_round || exit 1; \
	fi; \
	while true; do \
	  read slew cap fanout < $(TOP_ECO_WORK)/violations.txt || { echo "ECO: no violation count after round $$round"; exit 1; }; \
	  read setup < $(TOP_ECO_WORK)/setup_violations.txt || { echo "ECO: no setup count after round $$round"; exit 1; }; \
	  read clock_slew clock_pins < $(TOP_ECO_WORK)/clock_slew.txt || { echo "ECO: no clock slew count after round $$round"; exit 1; }; \
	  read clock_mended < $(TOP_ECO_WORK)/clock_mended.txt || { echo "ECO: no count of mended clock nets in round $$round"; exit 1; }; \
	  echo "ECO: $$slew slew, $$cap capacitance and $$fanout fanout violations, $$setup setup endpoints and $$clock_slew of $$clock_pins clock pins over $(TOP_CLOCK_SLEW_LIMIT) ns at tt on the extracted route after round $$round, which mended $$clock_mended clock nets"; \
	  [ $$((slew + cap + fanout + setup + clock_slew + clock_mended)) -eq 0 ] && break; \
	  round=$$((round + 1)); \
	  if [ $$round -gt 4 ]; then echo "ECO: the extracted check still fails after 4 rounds"; exit 1; fi; \
	  rm $(TOP_ECO_WORK)/violations.txt $(TOP_ECO_WORK)/setup_violations.txt $(TOP_ECO_WORK)/clock_mended.txt; \
	  ECO_ROUND=$$round $(TOP_ECO) > $(TOP_ECO_WORK)/eco_round$$round.log 2>&1 || { tail -40 $(TOP_ECO_WORK)/eco_round$$round.log; exit 1; }; \
	  $(call top_clock_slew,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_ECO_WORK)/clock_slew_round$$round.log); \
	  save_round || exit 1; \
	done
	cp $(TOP_ECO_WORK)/input/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_WORK)/input/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report
	$(TOP_ECO_FLOW) do-gds
	touch $@

# The top's timing views read its macros' views of the same corner.
TOP_SRAM_LIBS = $(foreach name,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,$(TOP_WORK)/sram/$(name)_TT_1p8V_25C.lib)

TOP_RC = $(TOP_WORK)/signoff_rc
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.hash $(TOP_STAMPS)/eco.done
	mkdir -p $(TOP_VIEWS)
	$(call signoff_parasitics,dtwa,$(TOP_RC))
	for corner in slow typ fast; do \
	  cell=$(view_corner); \
	  VIEW_CORNER=$$corner VIEW_NAME=dtwa VIEW_RESULTS=$(TOP_ECO_RESULTS) VIEW_OUT=$(TOP_VIEWS) VIEW_SDC=flow/dtwa/func.sdc \
	  VIEW_INPUT_TRANSITION=$(VIEW_INPUT_TRANSITION) VIEW_CLOCK_TRANSITION=$(VIEW_CLOCK_TRANSITION) \
	  VIEW_SPEF=$(TOP_RC)/parasitics/$$cell.spef \
	  VIEW_LIB="$(KIT_LIB)/sky130_fd_sc_hd__$$cell.lib $(TOP_PART_VIEWS)/dtwa_part_$$corner.lib $(TOP_SRAM_LIBS)" \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/common/write_views.tcl > $(TOP_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	  $(call no_error_lines,$(TOP_VIEWS)/views_$$corner.log); \
	done
	VIEW_RESULTS=$(TOP_ECO_RESULTS) VIEW_OUT=$(TOP_VIEWS) VIEW_NAME=dtwa \
	  openroad -no_init -exit flow/dtwa/abstract.tcl > $(TOP_VIEWS)/abstract.log 2>&1 || { tail -20 $(TOP_VIEWS)/abstract.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS)/dtwa.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEWS)/dtwa.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_VIEWS)/dtwa.spef
	cp flow/dtwa/func.sdc flow/dtwa/shift.sdc $(TOP_VIEWS)/
	touch $@

TOP_STAGES = synth floorplan place cts grt route finish eco views
.PHONY: $(addprefix top-,$(TOP_STAGES))
$(addprefix top-,$(TOP_STAGES)): top-%: $(TOP_STAMPS)/%.done

# ---------------------------------------------------------------------------
# Sign-off and CI

.PHONY: views
views: part-views top-views

# CI steps, each with its own sign-off folder since a run empties it
CI_OUT = $(PROJECT_ROOT)/build/ci
CI_STEPS = ci-model ci-own ci-part-bench ci-top-bench ci-mutants ci-part-place ci-part-early ci-top-early ci-floorplan ci-floorplan-fault

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The model's own checks, and the committed vectors against the generator
ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The project's own scripts, each seen failing on its bad input
ci-own:
	bash scripts/own/selftest.sh

ci-part-bench:
	signoff run signoff/dtwa_part.toml --only lock,design,bench,coverage --out $(CI_OUT)/part_bench

ci-top-bench:
	signoff run signoff/dtwa.toml --only lock,design,bench,coverage --out $(CI_OUT)/top_bench

ci-mutants:
	signoff run signoff/dtwa.toml --only mutants --out $(CI_OUT)/top_mutants

# The partition through global placement, then its placed checks
ci-part-place: part-place part-check

ci-part-early: part-place
	signoff run signoff/dtwa_part.toml --early $(PART_RESULTS)/3_place.odb --out $(CI_OUT)/part_early

ci-top-early: part-views_placed
	$(MAKE) --no-print-directory top-synth TOP_PART_VIEWS=$(PART_VIEWS_PLACED) TOP_PART_STAMP=$(PART_STAMPS)/views_placed.done
	signoff run signoff/dtwa.toml --early $(TOP_RESULTS)/1_2_yosys.v -D part_views=$(PART_VIEWS_PLACED) --out $(CI_OUT)/top_early

# The floorplan check holds placed layouts and flow settings to the targets.
ci-floorplan: part-place
	@check=$$(ls scripts/check_floorplan.* 2>/dev/null | head -1); \
	if [ -z "$$check" ]; then echo "floorplan check not run: scripts/check_floorplan.* does not exist"; exit 1; fi; \
	case $$check in \
	  *.tcl) openroad -no_init -exit $$check ;; \
	  *.py) python3 $$check ;; \
	  *) bash $$check ;; \
	esac

# A partition settings file that routes above met4 must fail the check
ci-floorplan-fault: part-place
	@if CHECK_SETTINGS=tests/cases/floorplan_part_settings_bad.mk openroad -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a partition routed to met5"; exit 1; \
	else echo "the floorplan check refused the bad settings, as it must"; fi
	@mkdir -p $(CI_OUT)
	CASE_DB_IN=$(PART_RESULTS)/3_place.odb CASE_DB_OUT=$(CI_OUT)/part_faults.odb \
	  openroad -no_init -exit tests/cases/floorplan_part_faults.tcl > $(CI_OUT)/part_faults.log 2>&1
	@if CHECK_DB=$(CI_OUT)/part_faults.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(CI_OUT)/part_faults_check.log 2>&1; then \
	  echo "the floorplan check passed a delay cell far from its output pin and an exchange pin far from its partner"; exit 1; \
	elif grep -q "^FAIL output_drivers" $(CI_OUT)/part_faults_check.log && grep -q "^FAIL exchange_pairs" $(CI_OUT)/part_faults_check.log; then \
	  echo "the floorplan check refused the misplaced delay cell and the misplaced exchange pin, as it must"; \
	else cat $(CI_OUT)/part_faults_check.log; echo "the floorplan check failed, but not on both faults"; exit 1; fi

.PHONY: signoff own-checks
# Both levels from RTL to GDS, the sign-off command at each level, then the
# project's own checks, which read the sign-off's extracted parasitics. Every
# step runs even when an earlier one fails, and the target fails at the end.
# The partition's run comes first: the top's levels check reads its report
# under build/signoff/dtwa_part, and a run empties its folder when it starts,
# so side by side the top found no report there. Each run is logged beside
# its folder. SIGNOFF_ARGS=--record renews runs/signoff.csv (not in CI).
SIGNOFF_ARGS ?=
signoff: part-views top-views
	@failed=""; mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/dtwa_part.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dtwa_part > $(SIGNOFF_OUT)/dtwa_part.log 2>&1 || failed="$$failed dtwa_part"; \
	signoff run signoff/dtwa.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dtwa > $(SIGNOFF_OUT)/dtwa.log 2>&1 || failed="$$failed dtwa"; \
	tail -n 40 $(SIGNOFF_OUT)/dtwa_part.log $(SIGNOFF_OUT)/dtwa.log; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

SIGNOFF_OUT = $(PROJECT_ROOT)/build/signoff
OWN = $(PROJECT_ROOT)/scripts/own
OWN_WORK = $(PROJECT_ROOT)/build/own
TOP_FINAL = $(TOP_ECO_RESULTS)/6_final
PART_FINAL = $(PART_ECO_RESULTS)/6_final
OWN_CHECKS = own-four-state own-scan-shift own-hold-buffers own-flat-timing own-sram-margin own-clock-report own-exchange-margins \
	own-partition-tree own-clock-rules own-ir-sum own-floorplan

.PHONY: $(OWN_CHECKS)
own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed$$missed"; \
	[ $$failed -eq 0 ]

own-four-state:
	python3 $(OWN)/four_state_reset.py rtl --work $(OWN_WORK)/four_state

# Every chain of the top and of the four partitions, shifted through the final netlists
own-scan-shift:
	python3 $(OWN)/scan_shift.py $(TOP_FINAL).v $(PART_FINAL).v --top dtwa --work $(OWN_WORK)/scan_shift

own-hold-buffers:
	$(OWN)/run_tcl.sh openroad $(OWN)/hold_buffers.tcl $(PART_FINAL).odb
	$(OWN)/run_tcl.sh openroad $(OWN)/hold_buffers.tcl $(TOP_FINAL).odb

# Flat timing and the clock report read the netlists that the sign-off wrote
# from each level's final layout, with the parasitics that it extracted at
# each corner. The flow's 6_final.v leaves out the antenna diodes, which the
# SPEF names, and the timer then drops those nets' parasitics.
flat = $(OWN)/run_tcl.sh sta $(OWN)/$(1).tcl -top $(SIGNOFF_OUT)/dtwa/layout/final.v -part $(SIGNOFF_OUT)/dtwa_part/layout/final.v \
	-top_spef $(SIGNOFF_OUT)/dtwa/parasitics/$(3).spef -part_spef $(SIGNOFF_OUT)/dtwa_part/parasitics/$(3).spef \
	-sdc flow/dtwa/$(2).sdc -mode $(2) -corner $(3)

# A flat script at each mode and corner, every run even after a failure
flat_each = @failed=0; \
	for mode in func shift; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  $(call flat,$(1),$$mode,$$corner) || failed=1; \
	done; done; \
	[ $$failed -eq 0 ]

own-flat-timing:
	$(call flat_each,flat_timing)

# SRAM pins under the derived SRAM derates
own-sram-margin:
	$(call flat_each,sram_margin)

own-clock-report:
	@failed=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  $(call flat,clock_report,func,$$corner) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The lane exchange at each partition boundary and the strip link, in func
# mode only, since the shift mode carries no exchange data
own-exchange-margins:
	@failed=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  $(call flat,exchange_margins,func,$$corner) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The partition's tree from its clk pin against the partition budget's allowances
own-partition-tree:
	@failed=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  $(OWN)/run_tcl.sh sta $(OWN)/partition_tree.tcl -part $(SIGNOFF_OUT)/dtwa_part/layout/final.v \
	    -part_spef $(SIGNOFF_OUT)/dtwa_part/parasitics/$$corner.spef -sdc flow/dtwa_part/func.sdc -corner $$corner || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Every clock net that the tree stage gave a non-default rule keeps it
own-clock-rules:
	$(OWN)/run_tcl.sh openroad $(OWN)/clock_rules.tcl $(PART_RESULTS)/4_cts.odb $(PART_FINAL).odb
	$(OWN)/run_tcl.sh openroad $(OWN)/clock_rules.tcl $(TOP_RESULTS)/4_cts.odb $(TOP_FINAL).odb

own-ir-sum:
	python3 $(OWN)/ir_sum.py $(SIGNOFF_OUT)/dtwa/report.json $(SIGNOFF_OUT)/dtwa_part/report.json

own-floorplan:
	CHECK_DB=$(TOP_FINAL).odb CHECK_SETTINGS=flow/dtwa/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Hand-off
# The views for chip integration, gathered in build/handoff from the final
# databases, the views of both levels and what the sign-off wrote for them.
# Run it after make signoff: it rebuilds nothing, and a missing or empty
# view stops it. The netlists come from the sign-off's copy of each layout,
# so that their names are those of its parasitics.
HANDOFF_OUT ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_LEVELS = dtwa dtwa_part
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS = 2
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds

# Views of one level as DESTINATION=SOURCE, from its name, results and views
handoff_views = $(1)/$(1).gds=$(2)/6_final.gds $(1)/$(1).lef=$(3)/$(1).lef \
	$(foreach corner,slow typ fast,$(1)/$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef)
handoff_copies = $(call handoff_views,dtwa,$(TOP_ECO_RESULTS),$(TOP_VIEWS)) \
	$(call handoff_views,dtwa_part,$(PART_ECO_RESULTS),$(PART_VIEWS)) \
	doc/integration.rst=doc/integration.rst doc/budget.rst=doc/budget.rst
handoff_written = $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,v pg.v,$(level)/$(level).$(kind)=$(SIGNOFF_OUT)/$(level)/layout/final.odb)) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(mode)_$(corner).sdc=flow/$(level)/$(mode).sdc))) \
	clock_report.rst=scripts/own/clock_report.tcl timing_check.txt=scripts/handoff_check.tcl

# Constraints of one level, mode and corner with every port delay in numbers,
# written in a session that loads the layout, parasitics and Liberty that the
# sign-off timed at that corner
handoff_view_of = $(if $(filter ss_%,$(1)),slow,$(if $(filter tt_%,$(1)),typ,fast))
handoff_libs_dtwa_part = $(KIT_LIB)/sky130_fd_sc_hd__$(1).lib
handoff_libs_dtwa = $(KIT_LIB)/sky130_fd_sc_hd__$(1).lib $(TOP_PART_VIEWS)/dtwa_part_$(call handoff_view_of,$(1)).lib $(TOP_SRAM_LIBS)
define handoff_sdc
	HANDOFF_ODB=$(SIGNOFF_OUT)/$(1)/layout/final.odb HANDOFF_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef \
	  HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" HANDOFF_SDC=flow/$(1)/$(2).sdc HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_OUT=$(HANDOFF_OUT)/$(1)/$(2)_$(3).sdc HANDOFF_PORTS=$(HANDOFF_OUT)/logs/ports_$(1)_$(2)_$(3).tsv \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_OUT)/logs/sdc_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/sdc_$(1)_$(2)_$(3).log; exit 1; }

endef

# The written constraints are checked in a fresh sta session that reads only
# the hand-off and the kit, at every corner: its worst slack against the
# sign-off's, and its slack through each port against the writing session's.
HANDOFF_TIMING = $(HANDOFF_PYTHON) scripts/handoff.py timing $(HANDOFF_OUT) \
	$(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(SIGNOFF_OUT)/$(level)) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	--kit $(PDK_ROOT)/sky130A/libs.ref --kit-lib $(KIT_LIB) --sram-lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib \
	--threads $(HANDOFF_THREADS)

# The clock report is written even when it misses a limit, and its last
# line then says so. The hand-off goes on from the best routed database.
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_PYTHON) scripts/handoff.py copy $(HANDOFF_OUT) $(handoff_copies)

	for level in $(HANDOFF_LEVELS); do \
	  HANDOFF_ODB=$(SIGNOFF_OUT)/$$level/layout/final.odb HANDOFF_NETLIST=$(HANDOFF_OUT)/$$level/$$level \
	  openroad -no_init -exit scripts/handoff.tcl > $(HANDOFF_OUT)/logs/netlists_$$level.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/netlists_$$level.log; exit 1; }; \
	done

	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(level),$(mode),$(corner)))))
	$(HANDOFF_TIMING)

	# Every input pin of every timing view carries a transition limit
	$(HANDOFF_PYTHON) scripts/handoff.py views $(foreach level,$(HANDOFF_LEVELS),--lef $(HANDOFF_OUT)/$(level)/$(level).lef) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow typ fast,$(HANDOFF_OUT)/$(level)/$(level)_$(corner).lib)) \
	  > $(HANDOFF_OUT)/logs/view_limits.log 2>&1 || { cat $(HANDOFF_OUT)/logs/view_limits.log; exit 1; }

	$(HANDOFF_PYTHON) scripts/handoff.py gds $(HANDOFF_OUT)/dtwa/dtwa.gds --top dtwa --netlist $(HANDOFF_OUT)/dtwa/dtwa.v \
	  --part-gds $(HANDOFF_OUT)/dtwa_part/dtwa_part.gds --sram-gds $(SRAM_GDS) \
	  --stream-map $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

	# The top's abstract and merged GDS hold nothing in the sensor keep-out
	$(HANDOFF_PYTHON) $(OWN)/check_sensor_corner.py --lef $(HANDOFF_OUT)/dtwa/dtwa.lef --gds $(HANDOFF_OUT)/dtwa/dtwa.gds \
	  > $(HANDOFF_OUT)/logs/sensor_corner.log 2>&1 || { cat $(HANDOFF_OUT)/logs/sensor_corner.log; exit 1; }

	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  $(call flat,clock_report,func,$$corner) -report $(HANDOFF_OUT)/logs/clock_$$corner.rst > $(HANDOFF_OUT)/logs/clock_$$corner.log 2>&1; \
	  [ -s $(HANDOFF_OUT)/logs/clock_$$corner.rst ] || { tail -20 $(HANDOFF_OUT)/logs/clock_$$corner.log; exit 1; }; \
	done
	{ printf 'Clock report\n============\n\n'; cat $(HANDOFF_OUT)/logs/clock_ss_100C_1v60.rst; echo; \
	  cat $(HANDOFF_OUT)/logs/clock_ff_n40C_1v95.rst; } > $(HANDOFF_OUT)/clock_report.rst

	$(HANDOFF_PYTHON) scripts/handoff.py manifest $(HANDOFF_OUT) $(handoff_copies) $(handoff_written) \
	  --run dtwa=$(SIGNOFF_OUT)/dtwa --run dtwa_part=$(SIGNOFF_OUT)/dtwa_part \
	  --judged $(TOP_FINAL).odb --judged $(PART_FINAL).odb
