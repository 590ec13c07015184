SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= lisp_pipe
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
KIT_DIR := $(BUILD)/kit
DIR := $(BUILD)/$(DESIGN)
LOGS := $(DIR)/logs
REPORTS := $(DIR)/reports

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
STAMP := $(PYTHON) flow/stamp.py
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

include flow/$(DESIGN).mk

settings = $(foreach name,$(1),$(name)="$($(name))")

.PHONY: kit synth floorplan global_place place timing abstract FORCE
kit: $(KIT_DIR)/kit.tcl
synth: $(DIR)/1_synth.v
floorplan: $(DIR)/2_floorplan.odb
global_place: $(DIR)/3_1_global_place.odb
place: $(DIR)/3_place.odb
timing: $(REPORTS)/3_place_timing.rpt
abstract: $(DIR)/$(DESIGN).lef

# restricted kit
KIT_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*)

$(KIT_DIR)/kit.hash: FORCE
	@$(STAMP) $@ --files scripts/restrict_kit.py --vars PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(foreach lib,$(KIT_LIBS),$(notdir $(lib)):$(shell stat -c %s $(lib)))

$(KIT_DIR)/kit.tcl: $(KIT_DIR)/kit.hash
	$(PYTHON) scripts/restrict_kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR) --jobs $(THREADS)

# synthesis
SYNTH_VARS := DESIGN CLOCK_PERIOD_PS RTL_FILES BLACKBOXES SYNTH_MACRO_LIBS
SYNTH_MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LIBS = $(SYNTH_MACRO_LIBS) $(BLOCK_LIBS)

$(DIR)/1_synth.hash: $(KIT_DIR)/kit.tcl FORCE
	@$(STAMP) $@ --files flow/synth.tcl $(RTL_FILES) $(KIT_DIR)/kit.tcl $(KIT_DIR)/withdrawn.txt \
	  --vars $(call settings,$(SYNTH_VARS))

$(DIR)/1_synth.v: $(DIR)/1_synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	env $(call settings,$(SYNTH_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl OUT_DIR=$(DIR) REPORT_DIR=$(REPORTS) \
	  $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	$(PYTHON) flow/count_cells.py $@ $(COUNT_GROUPS) --max-slvt $(MAX_SLVT_PCT) --out $(REPORTS)/1_synth_cells.txt
	$(PYTHON) scripts/check_withdrawn.py $@ --list $(KIT_DIR)/withdrawn.txt

# floorplan, scan flops, macros, pins, taps, power grid
FLOORPLAN_VARS := DESIGN CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_LEFS MACRO_LIBS FLOORPLAN_MODULE \
  PDN_TCL SCAN_EXCLUDE $(FLOORPLAN_SETTINGS)
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(BLOCK_LEFS)
FLOW_COMMON := flow/load.tcl flow/floorplan_common.py

$(DIR)/2_floorplan.hash: $(DIR)/1_synth.v $(BLOCK_DEPS) FORCE
	@$(STAMP) $@ --files $(DIR)/1_synth.v flow/floorplan.py flow/scan.py flow/$(FLOORPLAN_MODULE).py $(PDN_TCL) \
	  $(FLOW_COMMON) $(BLOCK_LEFS) $(BLOCK_LIBS) --vars $(call settings,$(FLOORPLAN_VARS))

$(DIR)/2_floorplan.odb: $(DIR)/2_floorplan.hash
	env $(call settings,$(FLOORPLAN_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST=$(DIR)/1_synth.v OUT=$@ REPORT_DIR=$(REPORTS) \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) -python flow/floorplan.py > $(LOGS)/2_floorplan.log 2>&1 \
	  || (tail -30 $(LOGS)/2_floorplan.log; exit 1)

# placement
PLACE_VARS := DESIGN SDC_FILES MACRO_LEFS MACRO_LIBS PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS $(PLACE_SETTINGS)

$(DIR)/3_1_global_place.hash: $(DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $(DIR)/2_floorplan.odb flow/global_place.tcl flow/load.tcl flow/load_timing.tcl $(SDC_FILES) \
	  /opt/signoff/sdc.tcl --vars $(call settings,$(PLACE_VARS))

$(DIR)/3_1_global_place.odb: $(DIR)/3_1_global_place.hash
	env $(call settings,$(PLACE_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  IN=$(DIR)/2_floorplan.odb OUT=$@ REPORT_DIR=$(REPORTS) \
	  $(OPENROAD_RUN) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 \
	  || (tail -30 $(LOGS)/3_1_global_place.log; exit 1)

$(DIR)/3_place.hash: $(DIR)/3_1_global_place.odb FORCE
	@$(STAMP) $@ --files $(DIR)/3_1_global_place.odb flow/place.tcl flow/load.tcl flow/load_timing.tcl $(SDC_FILES) \
	  /opt/signoff/sdc.tcl --vars $(call settings,$(PLACE_VARS))

$(DIR)/3_place.odb: $(DIR)/3_place.hash
	env $(call settings,$(PLACE_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  IN=$(DIR)/3_1_global_place.odb OUT=$@ REPORT_DIR=$(REPORTS) \
	  $(OPENROAD_RUN) flow/place.tcl > $(LOGS)/3_place.log 2>&1 \
	  || (tail -30 $(LOGS)/3_place.log; exit 1)

# timing at placement
$(DIR)/3_timing.hash: $(DIR)/3_place.odb FORCE
	@$(STAMP) $@ --files $(DIR)/3_place.odb flow/report_timing.tcl flow/load.tcl flow/load_timing.tcl $(SDC_FILES) \
	  /opt/signoff/sdc.tcl --vars $(call settings,$(PLACE_VARS))

$(REPORTS)/3_place_timing.rpt: $(DIR)/3_timing.hash
	env $(call settings,$(PLACE_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  IN=$(DIR)/3_place.odb OUT=$@ REPORT_DIR=$(REPORTS) \
	  $(OPENROAD_RUN) flow/report_timing.tcl > $(LOGS)/3_timing.log 2>&1 \
	  || (tail -30 $(LOGS)/3_timing.log; exit 1)

# abstract views of the placed block, one corner a session
ABSTRACT_CORNERS := SS TT FF

$(DIR)/abstract.hash: $(DIR)/3_place.odb FORCE
	@$(STAMP) $@ --files $(DIR)/3_place.odb flow/abstract.tcl flow/load.tcl flow/load_timing.tcl $(SDC_FILES) \
	  /opt/signoff/sdc.tcl --vars $(call settings,$(PLACE_VARS))

$(DIR)/$(DESIGN).lef: $(DIR)/abstract.hash
	for corner in $(ABSTRACT_CORNERS); do \
	  env $(call settings,$(PLACE_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    IN=$(DIR)/3_place.odb CORNER=$$corner OUT_DIR=$(DIR) REPORT_DIR=$(REPORTS) \
	    $(OPENROAD_RUN) flow/abstract.tcl > $(LOGS)/4_abstract_$$corner.log 2>&1 \
	    || { tail -30 $(LOGS)/4_abstract_$$corner.log; exit 1; }; \
	done

# checks for CI on the globally placed database
.PHONY: ci_checks ci_checks_bad check_floorplan check_floorplan_bad image
CHECK_VARS := DESIGN SDC_FILES MACRO_LEFS MACRO_LIBS

ci_checks: $(DIR)/3_1_global_place.odb
	env $(call settings,$(CHECK_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl PLATFORM_DIR=$(PLATFORM_DIR) IN=$< CI_FAULTS= \
	  $(OPENROAD_RUN) flow/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || { grep 'ci_checks:' $(LOGS)/ci_checks.log; exit 1; }
	@grep 'ci_checks:' $(LOGS)/ci_checks.log

# an SDC line that names nothing and one macro moved onto another must both be caught
ci_checks_bad: $(DIR)/3_1_global_place.odb
	@printf '%s\n' 'set_input_delay 100 -clock clk [get_ports no_such_port]' \
	  'set macros {}' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { lappend macros $$inst } }' \
	  '[lindex $$macros 1] setPlacementStatus PLACED' \
	  '[lindex $$macros 1] setLocation {*}[[lindex $$macros 0] getLocation]' \
	  '[lindex $$macros 1] setPlacementStatus FIRM' > $(DIR)/ci_faults.tcl
	@if env $(call settings,$(CHECK_VARS)) KIT_TCL=$(KIT_DIR)/kit.tcl PLATFORM_DIR=$(PLATFORM_DIR) IN=$< \
	  CI_FAULTS=$(DIR)/ci_faults.tcl $(OPENROAD_RUN) flow/ci_checks.tcl > $(LOGS)/ci_checks_bad.log 2>&1; then \
	  echo "ci_checks passed a design with injected faults"; exit 1; fi
	@grep 'ci_checks:' $(LOGS)/ci_checks_bad.log
	@grep -q 'sdc:.*no_such_port' $(LOGS)/ci_checks_bad.log && grep -q 'overlap' $(LOGS)/ci_checks_bad.log \
	  || { echo "ci_checks failed, but not on both injected faults"; exit 1; }

# no prerequisite, so that a settings override is checked against the database as built
CHECK_ODB ?= $(DIR)/3_place.odb

check_floorplan:
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py -- --odb $(CHECK_ODB) --design $(DESIGN) \
	  --signal-layers $(SIGNAL_LAYERS) --scan-exclude '$(SCAN_EXCLUDE)' --pending signoff/pending \
	  $(CHECK_FLOORPLAN_ARGS) 2>&1 | grep -v ORD-0039

image: $(DIR)/3_place.odb
	env IN=$< OUT=$(REPORTS)/3_place.png PIXELS_PER_UM=$(IMAGE_PIXELS_PER_UM) \
	  $(OPENROAD) -no_splash -exit -python flow/layout_image.py 2>&1 | grep -v ORD-0039
