SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/evm
DIE_HEIGHT ?= 1425
FUNC_SDC ?= constraints/evm_func.sdc
SHIFT_SDC ?= constraints/evm_shift.sdc
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_DIR := flow
ECO_SCRIPTS ?= $(FLOW_DIR)/eco_setup.tcl $(FLOW_DIR)/eco_electrical.tcl $(FLOW_DIR)/eco_hold.tcl
ECO_ROUNDS ?= slow:func fast:func slow:shift fast:shift
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export NUM_THREADS BUILD_DIR DIE_HEIGHT FUNC_SDC SHIFT_SDC FLOW_HOME PDK_ROOT FLOW_DIR RTL_FILES ECO_SCRIPTS

OPENROAD := openroad -no_init -exit
COMMON := $(FLOW_DIR)/common.tcl $(FUNC_SDC)
VIEWS := $(BUILD_DIR)/views

.PHONY: all synth floorplan pdn place cts route eco final views check check-views pin-doc signoff xcheck scan-sim early ci ci-function ci-flow picture power-sources clean FORCE
all: views

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/7_eco.odb
final: $(BUILD_DIR)/8_final.odb
views: $(VIEWS)/evm.lef

# STAGE INPUTS
# Each stage keeps the hashes of its inputs and its settings in a file that is rewritten only when they change,
# so a stage reruns after a change of content and never after a bare touch.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/1_synth.inputs: $(RTL_FILES) $(DESIGN_JSON) FORCE
	$(call record_inputs,$(RTL_FILES) $(DESIGN_JSON) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script,$(RTL_FILES))
$(BUILD_DIR)/2_floorplan.inputs: $(BUILD_DIR)/1_synth.v FORCE
	$(call record_inputs,$< $(COMMON) $(FLOW_DIR)/floorplan.tcl,DIE_HEIGHT=$(DIE_HEIGHT))
$(BUILD_DIR)/3_pdn.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call record_inputs,$< $(COMMON) $(FLOW_DIR)/pdn.tcl)
$(BUILD_DIR)/4_place.inputs: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call record_inputs,$< $(COMMON) $(FLOW_DIR)/place.tcl,DIE_HEIGHT=$(DIE_HEIGHT))
$(BUILD_DIR)/5_cts.inputs: $(BUILD_DIR)/4_place.odb FORCE
	$(call record_inputs,$< $(COMMON) $(FLOW_DIR)/cts.tcl)
$(BUILD_DIR)/6_route.inputs: $(BUILD_DIR)/5_cts.odb FORCE
	$(call record_inputs,$< $(COMMON) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/route_detail.tcl)
$(BUILD_DIR)/7_eco.inputs: $(BUILD_DIR)/6_route.odb FORCE
	$(call record_inputs,$< $(COMMON) $(SHIFT_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_timing.tcl $(FLOW_DIR)/eco_control.tcl $(ECO_SCRIPTS),ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_ROUNDS=$(ECO_ROUNDS))
$(BUILD_DIR)/8_final.inputs: $(BUILD_DIR)/7_eco.odb FORCE
	$(call record_inputs,$< $(COMMON) $(FLOW_DIR)/final.tcl)
$(BUILD_DIR)/views.inputs: $(BUILD_DIR)/8_final.odb FORCE
	$(call record_inputs,$< $(COMMON) $(SHIFT_SDC) $(FLOW_DIR)/views.tcl scripts/pin_list.tcl)

# STAGES
# A failed stage prints the end of its log, and a finished one its summary lines
define run_stage
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
	@grep -E '^(synthesized|placed|clock tree|routed|eco|final|scan chains|views|pin list)' $(2) || true
endef

# Global routes and their repair, then the detailed route from a session of its own, since a session holds one database
$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_route.inputs
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/route.tcl,$(BUILD_DIR)/6_route.log)
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/route_detail.tcl,$(BUILD_DIR)/6_route_detail.log)
	@test -f $@

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	$(call run_stage,yosys -c $(FLOW_DIR)/synth.tcl,$(BUILD_DIR)/1_synth.log)

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.inputs
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/$(word 2,$(subst _, ,$*)).tcl,$(BUILD_DIR)/$*.log)
	@test -f $@

# ECO
# The routed database and the result are extracted for each corner and timed in a session for each corner and
# mode, before the edits and after them
define eco_timing
	@for mode in func shift; do for corner in slow fast; do \
	  log=$(BUILD_DIR)/$(1)_timing_$${mode}_$$corner.log; \
	  ECO_STAGE=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/eco_timing.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep '^eco' $$log; \
	done; done
endef

# Control rounds, one corner and mode a session, each on the parasitics extracted after the round before
define eco_control
	@for round in $(ECO_ROUNDS); do corner=$${round%:*}; mode=$${round#*:}; \
	  log=$(BUILD_DIR)/7_eco_control_$${mode}_$$corner.log; \
	  TIMING_CORNER=$$corner ECO_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/eco.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep '^eco' $$log; \
	  if grep -q '^eco: control round .* saved' $$log; then \
	    ECO_STAGE=7_eco $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(BUILD_DIR)/7_eco_extract.log 2>&1 || { tail -n 30 $(BUILD_DIR)/7_eco_extract.log; exit 1; }; \
	  fi; \
	done
endef

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/7_eco.inputs
	$(call run_stage,ECO_STAGE=6_route $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl,$(BUILD_DIR)/6_route_extract.log)
	$(call eco_timing,6_route)
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/eco.tcl,$(BUILD_DIR)/7_eco.log)
	$(call run_stage,ECO_STAGE=7_eco $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl,$(BUILD_DIR)/7_eco_extract.log)
	$(call eco_control)
	$(call eco_timing,7_eco)
	@test -f $@

# VIEWS
$(VIEWS)/evm.lef: $(BUILD_DIR)/views.inputs
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/views.tcl,$(BUILD_DIR)/views.log)
	$(call run_stage,VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/views.tcl,$(BUILD_DIR)/views_slow.log)
	$(call run_stage,VIEW_CORNER=fast $(OPENROAD) $(FLOW_DIR)/views.tcl,$(BUILD_DIR)/views_fast.log)
	$(call run_stage,PIN_FILES="$(VIEWS)/evm_pins.csv $(VIEWS)/evm_pins.rst" $(OPENROAD) scripts/pin_list.tcl,$(BUILD_DIR)/pin_list.log)

# The pin list of the documents is the one of the views, so that sign-off can hold the two equal
pin-doc: $(VIEWS)/evm.lef
	cp $(VIEWS)/evm_pins.rst doc/evm_pins.rst

# CHECKS
check: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/report_loops.tcl

# Liberty views against the final layout, one corner a session
check-views: $(VIEWS)/evm.lef
	CHECK_CORNER=slow $(OPENROAD) scripts/check_views.tcl
	CHECK_CORNER=fast $(OPENROAD) scripts/check_views.tcl

# Four-state simulation of the RTL, and a shift through every scan chain of the netlist written from SCAN_DB
XCHECK := scripts/run_xcheck.sh rtl build/xcheck
xcheck:
	$(XCHECK)

SCAN_DB ?= $(BUILD_DIR)/4_place.odb
scan-sim: $(SCAN_DB)
	scripts/scan_shift.sh $< build/scan

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/evm.toml --early $<

# The function checks and the flow through placement run side by side, four threads each
ci:
	python3 -m pytest -q model
	$(MAKE) xcheck
	$(MAKE) eco-src
	python3 -m pytest -q -p no:cacheprovider $(ECO_DIR)/src/model
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run signoff/evm.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out build/signoff/ci-function
	signoff run signoff/evm_rev02.toml --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/ci-rev02

ci-flow: check early scan-sim

# REVISION 02
# A functional ECO on release 1.2's final database. eco/rev02.patch applies to a copy of the RTL, model, bench and
# cases, the copy is synthesized as the release was, eco/cones.py finds the registers whose next state changed and
# writes their new fan-in cones, and eco/apply.tcl copies them into the release's database.
ECO_DIR := build/eco
ECO_PATCH := eco/rev02.patch
ECO_SOURCES := $(shell find model tb tests/cases -type f -not -path '*__pycache__*' | sort)
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-src eco-synth eco-cones eco-apply eco-final eco-views eco-signoff
eco-src: $(ECO_DIR)/src.stamp
eco-synth: $(ECO_DIR)/1_synth.v
eco-cones: $(ECO_DIR)/cones.tcl
eco-apply: $(ECO_DIR)/7_eco.odb
eco-final: $(ECO_DIR)/8_final.odb
eco-views: $(ECO_VIEWS)/evm.lef

$(ECO_DIR)/src.inputs: FORCE
	$(call record_inputs,$(ECO_PATCH) scripts/eco_source.sh $(RTL_FILES) $(ECO_SOURCES))
$(ECO_DIR)/src.stamp: $(ECO_DIR)/src.inputs
	scripts/eco_source.sh $(ECO_PATCH) $(ECO_DIR)/src
	@touch $@

$(ECO_DIR)/1_synth.inputs: $(ECO_DIR)/src.stamp FORCE
	$(call record_inputs,$(ECO_RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script,$(ECO_RTL_FILES))
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.inputs
	$(call run_stage,BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" yosys -c $(FLOW_DIR)/synth.tcl,$(ECO_DIR)/1_synth.log)

$(ECO_DIR)/cones.inputs: $(ECO_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v FORCE
	$(call record_inputs,$(ECO_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v eco/netlists.tcl eco/cones.py)
$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.inputs
	$(call run_stage,ECO_DIR=$(ECO_DIR) RELEASE_NETLIST=$(BUILD_DIR)/1_synth.v yosys -c eco/netlists.tcl,$(ECO_DIR)/netlists.log)
	python3 eco/cones.py $(SLOW_LIB) $(ECO_DIR)/release_netlist.json $(ECO_DIR)/revision_netlist.json $@ $(ECO_DIR)/cones.txt

# The copied cones are placed and repaired with every start cell locked, routed incrementally and filled, and the
# result is extracted and timed one corner and mode a session
$(ECO_DIR)/7_eco.inputs: $(ECO_DIR)/cones.tcl $(BUILD_DIR)/8_final.odb FORCE
	$(call record_inputs,$(ECO_DIR)/cones.tcl $(BUILD_DIR)/8_final.odb $(COMMON) eco/apply.tcl eco/route.tcl eco/resize.tcl eco/fill.tcl $(FLOW_DIR)/eco_extract.tcl)
$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/7_eco.inputs
	$(call run_stage,BUILD_DIR=$(ECO_DIR) TIMING_CORNER=slow RELEASE_DB=$(BUILD_DIR)/8_final.odb $(OPENROAD) eco/apply.tcl,$(ECO_DIR)/7_eco.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) $(OPENROAD) eco/route.tcl,$(ECO_DIR)/7_eco_route.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) ECO_STAGE=7_eco_routed $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl,$(ECO_DIR)/7_eco_routed_extract.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) TIMING_CORNER=slow $(OPENROAD) eco/resize.tcl,$(ECO_DIR)/7_eco_resize.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) $(OPENROAD) eco/fill.tcl,$(ECO_DIR)/7_eco_fill.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) ECO_STAGE=7_eco $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl,$(ECO_DIR)/7_eco_extract.log)
	@for mode in func shift; do for corner in slow fast; do \
	  log=$(ECO_DIR)/7_eco_timing_$${mode}_$$corner.log; \
	  BUILD_DIR=$(ECO_DIR) ECO_STAGE=7_eco ECO_MODE=$$mode ECO_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/eco_timing.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep '^eco' $$log; \
	done; done
	@test -f $@

$(ECO_DIR)/8_final.inputs: $(ECO_DIR)/7_eco.odb FORCE
	$(call record_inputs,$< $(COMMON) $(FLOW_DIR)/final.tcl)
$(ECO_DIR)/8_final.odb: $(ECO_DIR)/8_final.inputs
	$(call run_stage,BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/final.tcl,$(ECO_DIR)/8_final.log)
	@test -f $@

$(ECO_DIR)/views.inputs: $(ECO_DIR)/8_final.odb FORCE
	$(call record_inputs,$< $(COMMON) $(SHIFT_SDC) $(FLOW_DIR)/views.tcl scripts/pin_list.tcl)
$(ECO_VIEWS)/evm.lef: $(ECO_DIR)/views.inputs
	$(call run_stage,BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/views.tcl,$(ECO_DIR)/views.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/views.tcl,$(ECO_DIR)/views_slow.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) VIEW_CORNER=fast $(OPENROAD) $(FLOW_DIR)/views.tcl,$(ECO_DIR)/views_fast.log)
	$(call run_stage,BUILD_DIR=$(ECO_DIR) PIN_FILES="$(ECO_VIEWS)/evm_pins.csv $(ECO_VIEWS)/evm_pins.rst" $(OPENROAD) scripts/pin_list.tcl,$(ECO_DIR)/pin_list.log)

# SIGN-OFF
# Every stage to the views for release 1.2 and for revision 02, the feed points, then both sign-off runs side by
# side and the project's own checks on both final databases. Each check runs even when one before it failed, and the
# target fails at the end if any did. Release 1.2's run is compared with its recorded figures, and
# SIGNOFF_FLAGS=--record writes revision 02's figures to runs/signoff.csv. signoff/evm.toml names the files under
# build/evm, so no other build folder can be signed off.
CHECKS := $(BUILD_DIR)/checks
ECO_CHECKS := $(ECO_DIR)/checks
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
signoff: $(VIEWS)/evm.lef $(ECO_VIEWS)/evm.lef power-sources
	@test "$(BUILD_DIR)" = build/evm || { echo "signoff/evm.toml reads build/evm, not $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(CHECKS) $(ECO_CHECKS)
	@failed=""; \
	check() { \
	  name=$$1; log=$$2; shift 2; \
	  if "$$@" > $$log 2>&1; then echo "PASS $$name: $$(tail -n 1 $$log)"; \
	  else echo "FAIL $$name: $$(tail -n 1 $$log)"; failed="$$failed $$name"; fi; \
	}; \
	verdict() { \
	  name=$$1; log=$$2; \
	  if wait $$3; then echo "PASS $$name: $$(tail -n 1 $$log)"; \
	  else echo "FAIL $$name: $$(tail -n 1 $$log)"; failed="$$failed $$name"; fi; \
	}; \
	signoff run signoff/evm.toml -j $(SIGNOFF_JOBS) > $(CHECKS)/signoff.log 2>&1 & release_run=$$!; \
	signoff run signoff/evm_rev02.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(ECO_CHECKS)/signoff.log 2>&1 & eco_run=$$!; \
	check xcheck $(CHECKS)/xcheck.log $(XCHECK); \
	check scan-sim $(CHECKS)/scan-sim.log scripts/scan_shift.sh $(BUILD_DIR)/8_final.odb build/scan; \
	check floorplan $(CHECKS)/floorplan.log env CHECK_DB=$(BUILD_DIR)/8_final.odb $(OPENROAD) scripts/check_floorplan.tcl; \
	check loops $(CHECKS)/loops.log env LOOP_STAGE=8_final $(OPENROAD) scripts/report_loops.tcl; \
	check views-slow $(CHECKS)/views-slow.log env CHECK_CORNER=slow $(OPENROAD) scripts/check_views.tcl; \
	check views-fast $(CHECKS)/views-fast.log env CHECK_CORNER=fast $(OPENROAD) scripts/check_views.tcl; \
	check rev02-xcheck $(ECO_CHECKS)/xcheck.log scripts/run_xcheck.sh $(ECO_DIR)/src/rtl $(ECO_DIR)/xcheck $(ECO_DIR)/src/tb; \
	check rev02-scan-sim $(ECO_CHECKS)/scan-sim.log scripts/scan_shift.sh $(ECO_DIR)/8_final.odb $(ECO_DIR)/scan; \
	check rev02-floorplan $(ECO_CHECKS)/floorplan.log env BUILD_DIR=$(ECO_DIR) CHECK_DB=$(ECO_DIR)/8_final.odb $(OPENROAD) scripts/check_floorplan.tcl; \
	check rev02-loops $(ECO_CHECKS)/loops.log env BUILD_DIR=$(ECO_DIR) LOOP_STAGE=8_final $(OPENROAD) scripts/report_loops.tcl; \
	check rev02-views-slow $(ECO_CHECKS)/views-slow.log env BUILD_DIR=$(ECO_DIR) CHECK_CORNER=slow $(OPENROAD) scripts/check_views.tcl; \
	check rev02-views-fast $(ECO_CHECKS)/views-fast.log env BUILD_DIR=$(ECO_DIR) CHECK_CORNER=fast $(OPENROAD) scripts/check_views.tcl; \
	check rev02-compare-views $(ECO_CHECKS)/compare-views.log python3 scripts/compare_views.py $(VIEWS) $(ECO_VIEWS) $(ECO_CHECKS)/compare_views.txt; \
	verdict signoff $(CHECKS)/signoff.log $$release_run; \
	verdict rev02-signoff $(ECO_CHECKS)/signoff.log $$eco_run; \
	echo "logs in $(CHECKS) and $(ECO_CHECKS)"; \
	test -z "$$failed" || { echo "make signoff failed:$$failed"; exit 1; }

# Feed points of the static drop analysis, from the grid of the layout
power-sources: $(BUILD_DIR)/3_pdn.odb
	SOURCE_DB=$< SOURCE_TOML=signoff/evm_power.toml $(OPENROAD) scripts/power_sources.tcl

# Picture of the routed database for the README
PYTHON_EXE ?= /opt/eda/bin/python3
picture: $(BUILD_DIR)/8_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/final.def runs/layout.png > $(BUILD_DIR)/picture.log 2>&1

clean:
	rm -rf $(BUILD_DIR)
