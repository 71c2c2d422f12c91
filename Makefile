# Ossa-SIMT synthesis and layout

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOLS_DIR := tools
FLOW_DIR := flow
SDC_FILE ?= constraints/func.sdc

CHECKS_NETLIST ?= $(FLOW_BUILD)/synth/ossa_simt.v
CHECKS_LAYOUT ?= $(FLOW_BUILD)/place/placed.def
CHECKS_SCAN_NETLIST ?= $(FLOW_BUILD)/place/placed.v

include $(TOOLS_DIR)/tools.mk
include scripts/checks.mk
.DEFAULT_GOAL := all

# RTL: design.json's list, else every file in rtl/
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# The macros' simulation models stay out of synthesis, which takes the macros from Liberty.
SYNTH_RTL = $(filter-out rtl/macros/%,$(RTL_FILES))

SYNTH_DIR := $(FLOW_BUILD)/synth
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR := $(FLOW_BUILD)/place

FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/save.tcl $(FLOW_DIR)/scan.tcl
STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) SDC_FILE=$(SDC_FILE)

.PHONY: all synth floorplan place picture check clean FORCE
all: place picture check
synth: $(SYNTH_DIR)/ossa_simt.v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
place: $(PLACE_DIR)/placed.odb
picture: $(PLACE_DIR)/placed.png

# Each stage starts from the saved result of the one before and runs again only when the content of an
# input changes. Its inputs.sha256 holds the sums of its files and settings and is rewritten only when they
# differ, so file dates alone never start a stage.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)" | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_RTL) $(TOOLS_DIR)/synth.tcl $(SDC_FILE),$(SYNTH_RTL) $(PLATFORM_DIR) $(SYNTH))

$(SYNTH_DIR)/ossa_simt.v: $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(SYNTH_RTL) > $(SYNTH_DIR)/rtl.f
	$(STAGE_ENV) $(SYNTH) $(SYNTH_DIR)/rtl.f $@ $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/vt_share.py $@ | tee $(SYNTH_DIR)/vt_share.txt

# floorplan, scan flops and power grid
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/ossa_simt.v FORCE
	$(call stamp,$(SYNTH_DIR)/ossa_simt.v $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(SDC_FILE),$(PLATFORM_DIR) $(PNR))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	@rm -f $@
	$(STAGE_ENV) NETLIST=$(SYNTH_DIR)/ossa_simt.v STAGE_DIR=$(FLOORPLAN_DIR) \
	  $(PNR) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

# global placement, scan chains, repair and detailed placement
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(SDC_FILE),$(PLATFORM_DIR) $(PNR))

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha256
	@rm -f $@
	$(STAGE_ENV) START_DB=$(FLOORPLAN_DIR)/floorplan.odb STAGE_DIR=$(PLACE_DIR) \
	  $(PNR) $(FLOW_DIR)/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	python3 scripts/vt_share.py $(PLACE_DIR)/placed.def | tee $(PLACE_DIR)/vt_share.txt

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/placed.odb $(FLOW_DIR)/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PLACE_DIR)/placed.def IMAGE=$(abspath $@) \
	  $(PICTURE) $(FLOW_DIR)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	test -s $@

# floorplan and scan targets against the placed layout and the flow's settings
check: $(PLACE_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DIR)/placed.def

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place

FORCE:
