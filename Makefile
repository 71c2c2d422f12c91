# Ossa-SIMT synthesis and layout

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOLS_DIR := tools
FLOW_DIR := flow
SDC_DIR ?= constraints
SDC_FILE ?= $(SDC_DIR)/func.sdc

# A build with settings of its own names them here (the 900 MHz grade), and the threshold flavours that
# synthesis maps to (THRESHOLDS, else LVT and SLVT) with the price of the leakier twins (LEAK_PRICE).
FLOW_SETTINGS ?=
THRESHOLDS ?=
LEAK_PRICE ?=

ROUTE_THREADS ?= 8

CHECKS_NETLIST ?= $(FLOW_BUILD)/synth/ossa_simt.v
CHECKS_LAYOUT ?= $(FLOW_BUILD)/place/placed.def
CHECKS_SCAN_NETLIST ?= $(FLOW_BUILD)/place/placed.v

include $(TOOLS_DIR)/tools.mk
include $(TOOLS_DIR)/equiv.mk
include scripts/checks.mk
include scripts/reports.mk
include ci.mk
.DEFAULT_GOAL := all

# RTL: design.json's list, else every file in rtl/
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# The macros' simulation models stay out of synthesis, which takes the macros from Liberty.
SYNTH_RTL = $(filter-out rtl/macros/%,$(RTL_FILES))

SYNTH_DIR := $(FLOW_BUILD)/synth
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR := $(FLOW_BUILD)/place
CTS_DIR := $(FLOW_BUILD)/cts
ROUTE_DIR := $(FLOW_BUILD)/route
ECO_DIR := $(FLOW_BUILD)/eco
FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(FLOW_BUILD)/views

FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/save.tcl \
  $(FLOW_DIR)/scan.tcl $(PNR_OPTIONS) $(FLOW_SETTINGS)
STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) SDC_FILE=$(SDC_FILE) PNR_OPTIONS=$(PNR_OPTIONS) \
  $(if $(FLOW_SETTINGS),FLOW_SETTINGS="$(FLOW_SETTINGS)")
SYNTH_ENV = $(if $(THRESHOLDS),THRESHOLDS="$(THRESHOLDS)") $(if $(LEAK_PRICE),LEAK_PRICE=$(LEAK_PRICE))

# kit files for the GDS
KIT_FLAVOURS ?= L SL
KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  $(foreach vt,$(KIT_FLAVOURS),asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x128.lef fakeregfile_64x64.lef)
KIT_GDS = $(foreach vt,$(KIT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The macros come with no GDS and stay black boxes.
GDS_ALLOW_EMPTY = fakeram_.*|fakeregfile_.*

VIEWS := $(addprefix $(VIEWS_DIR)/,ossa_simt.gds ossa_simt.lef ossa_simt.v ossa_simt_ss.lib ossa_simt_ff.lib \
  ossa_simt_ss.spef ossa_simt_tt.spef ossa_simt_ff.spef ossa_simt_func.sdc ossa_simt_shift.sdc)

.PHONY: all synth floorplan place cts route eco final views picture check check-final clock-report signoff clean FORCE
all: place picture check
synth: $(SYNTH_DIR)/ossa_simt.v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
place: $(PLACE_DIR)/placed.odb
cts: $(CTS_DIR)/cts.odb $(CTS_DIR)/clock_report.txt
route: $(ROUTE_DIR)/routed.odb
eco: $(ECO_DIR)/eco.odb
final: $(FINAL_DIR)/final.gds $(FINAL_DIR)/final.png $(FINAL_DIR)/clock_report.txt
views: $(VIEWS)
picture: $(PLACE_DIR)/placed.png
clock-report: $(FINAL_DIR)/clock_report.txt

# Each stage starts from the saved result of the one before and runs again only when the content of an
# input changes. Its inputs.sha256 holds the sums of its files and settings and is rewritten only when they
# differ, so file dates alone never start a stage. The sums are written to a file of the shell's own, so that
# two parts of make signoff that check one stage side by side do not meet on it.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)" | sha256sum; } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_RTL) $(TOOLS_DIR)/synth.tcl $(SDC_FILE),$(SYNTH_RTL) $(PLATFORM_DIR) $(SYNTH) $(THRESHOLDS) $(LEAK_PRICE))

$(SYNTH_DIR)/ossa_simt.v: $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(SYNTH_RTL) > $(SYNTH_DIR)/rtl.f
	$(STAGE_ENV) $(SYNTH_ENV) $(SYNTH) $(SYNTH_DIR)/rtl.f $@ $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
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

# clock tree, port budgets from the tree, setup and hold repair
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/placed.odb FORCE
	$(call stamp,$(PLACE_DIR)/placed.odb $(FLOW_COMMON) $(FLOW_DIR)/cts.tcl $(SDC_FILE),$(PLATFORM_DIR) $(PNR))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	@rm -f $@
	$(STAGE_ENV) START_DB=$(PLACE_DIR)/placed.odb STAGE_DIR=$(CTS_DIR) \
	  $(PNR) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

# clock report on estimated wires, at the typical corner too for the clock slew
$(CTS_DIR)/clock_report.txt: $(CTS_DIR)/cts.odb scripts/clock_report.tcl
	$(STAGE_ENV) CORNERS="ss tt ff" LAYOUT_DB=$(CTS_DIR)/cts.odb REPORT=$@.new \
	  $(PNR) scripts/clock_report.tcl > $(CTS_DIR)/clock_report.log 2>&1
	mv $@.new $@

# global route, repair, detailed route
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.odb $(FLOW_COMMON) $(FLOW_DIR)/route.tcl $(SDC_FILE),$(PLATFORM_DIR) $(PNR_TOOL))

$(ROUTE_DIR)/routed.odb: private NUM_THREADS = $(ROUTE_THREADS)
$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/inputs.sha256
	@rm -f $@
	$(STAGE_ENV) START_DB=$(CTS_DIR)/cts.odb STAGE_DIR=$(ROUTE_DIR) \
	  $(PNR) $(FLOW_DIR)/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

# ECO on the routed layout
$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/routed.odb FORCE
	$(call stamp,$(ROUTE_DIR)/routed.odb $(FLOW_COMMON) $(FLOW_DIR)/eco.tcl $(SDC_FILE),$(PLATFORM_DIR) $(PNR_TOOL))

$(ECO_DIR)/eco.odb: private NUM_THREADS = $(ROUTE_THREADS)
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	@rm -f $@
	$(STAGE_ENV) START_DB=$(ROUTE_DIR)/routed.odb STAGE_DIR=$(ECO_DIR) \
	  $(PNR) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

# fill, final checks and GDS
$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,$(ECO_DIR)/eco.odb $(FLOW_COMMON) $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream.py $(SDC_FILE),$(PLATFORM_DIR) $(PNR) $(STREAM) $(GDS_ALLOW_EMPTY))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha256
	@rm -f $@
	$(STAGE_ENV) START_DB=$(ECO_DIR)/eco.odb STAGE_DIR=$(FINAL_DIR) \
	  $(PNR) $(FLOW_DIR)/finish.tcl 2>&1 | tee $(FINAL_DIR)/finish.log

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.odb
	$(STREAM) $(FLOW_DIR)/stream.py -rd def_file=$(FINAL_DIR)/final.def -rd lyt=$(KIT_LYT) \
	  -rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd gds_out=$@.new 2>&1 | tee $(FINAL_DIR)/stream.log
	mv $@.new $@

$(FINAL_DIR)/final.png: $(FINAL_DIR)/final.odb $(FLOW_DIR)/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_DIR)/final.def IMAGE=$(abspath $@) RESOLUTION=0.5 \
	  $(PICTURE) $(FLOW_DIR)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	test -s $@

# clock report on the extracted wires of the final layout
$(FINAL_DIR)/clock_report.txt: $(FINAL_DIR)/final.odb scripts/clock_report.tcl
	$(STAGE_ENV) CORNERS="ss tt ff" LAYOUT_DB=$(FINAL_DIR)/final.odb SPEF_FILE=$(FINAL_DIR)/final.spef REPORT=$@.new \
	  $(PNR) scripts/clock_report.tcl > $(FINAL_DIR)/clock_report.log 2>&1
	mv $@.new $@

# Hand-off views, one corner a session. The timing models are written from constraints without the port
# drivers, which would otherwise count in every arc.

# The abstract covers the whole block on every layer, so the keep-out is opened again on the layers that the
# layout keeps free there, for the core's sensor.
# The views that are committed under views/ open with a line that names their make targets, in place of the
# writer's own first line, so that the built and the committed files are equal.
VIEW_NOTE := Generated by make views from the final layout and committed by make views-commit. Do not edit.
view_header = sed -i -e '1i $(1) $(4)$(2)' -e '1{/generated-by/d}' $(3)

# view_rules FINAL VIEWS NOTE: the views of the final layout in folder FINAL, written to folder VIEWS
define view_rules
$(2)/inputs.sha256: $(1)/final.odb FORCE
	$$(call stamp,$(1)/final.odb $$(FLOW_COMMON) $$(FLOW_DIR)/views.tcl scripts/lef_keepout.py $$(SDC_DIR)/func.sdc $$(SDC_DIR)/shift.sdc,$$(PLATFORM_DIR) $$(PNR) $(3))

$(2)/func_views.sdc: $(2)/inputs.sha256
	sed -e '/^set_driving_cell/d' $$(SDC_DIR)/func.sdc > $$@

$(2)/ossa_simt_ss.lib $(2)/ossa_simt_ss.spef $(2)/ossa_simt.lef $(2)/ossa_simt.v &: $(2)/func_views.sdc
	$$(STAGE_ENV) START_DB=$(1)/final.odb VIEW_DIR=$(2) CORNERS=ss SDC_FILE=$$< VIEWS="spef liberty lef netlist" \
	  $$(PNR) $$(FLOW_DIR)/views.tcl > $(2)/views_ss.log 2>&1
	$$(call view_header,/*, */,$(2)/ossa_simt_ss.lib,$(3))
	$$(call view_header,#,,$(2)/ossa_simt.lef,$(3))
	python3 scripts/lef_keepout.py --def $(1)/final.def $(2)/ossa_simt.lef

$(2)/ossa_simt_ff.lib $(2)/ossa_simt_ff.spef &: $(2)/func_views.sdc
	$$(STAGE_ENV) START_DB=$(1)/final.odb VIEW_DIR=$(2) CORNERS=ff SDC_FILE=$$< VIEWS="spef liberty" \
	  $$(PNR) $$(FLOW_DIR)/views.tcl > $(2)/views_ff.log 2>&1
	$$(call view_header,/*, */,$(2)/ossa_simt_ff.lib,$(3))

$(2)/ossa_simt_tt.spef: $(2)/func_views.sdc
	$$(STAGE_ENV) START_DB=$(1)/final.odb VIEW_DIR=$(2) CORNERS=tt SDC_FILE=$$< VIEWS=spef \
	  $$(PNR) $$(FLOW_DIR)/views.tcl > $(2)/views_tt.log 2>&1

$(2)/ossa_simt_%.sdc: $(2)/inputs.sha256
	$$(STAGE_ENV) START_DB=$(1)/final.odb VIEW_DIR=$(2) CORNERS=ss SDC_FILE=$$(SDC_DIR)/$$*.sdc MODE=$$* VIEWS=sdc \
	  $$(PNR) $$(FLOW_DIR)/views.tcl > $(2)/views_$$*.log 2>&1
	$$(call view_header,#,,$$@,$(3))

$(2)/ossa_simt.gds: $(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call view_rules,$(FINAL_DIR),$(VIEWS_DIR),$(VIEW_NOTE)))

include scripts/handoff.mk
include eco/eco1.mk
include eco/eco2.mk
include g900/g900.mk
include g900/spare.mk
include fix/fix.mk

# Sign-off from the final layout and views: the command in full, then the project's own checks, which run
# even when the command fails. SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv.
SIGNOFF_ARGS ?=

# make signoff signs off the six releases: release 1.0, its ECO release 1.1, release 1.1's threshold swaps
# release 1.2, the 900 MHz grade release 1.3, release 1.4, the grade with spare cells, and its repair release
# 1.5. The layouts and views of all six are built first, in one make, since each ECO starts from the release
# before it, the grade reads release 1.1's patched sources, and the spares start from a final layout. The
# parts then run two at a time, each to its own verdict and own checks in a work folder of its own, and make
# signoff fails if any part does. Each step prints its time.
# Two sign-off commands that each take every core ran the 47 GB machine out of memory when both reached their
# extraction and timing sessions at once (run 14 in the release runs' record), so each part's command gets
# PART_CORES cores: two parts then run at most twice that many tool sessions.
SIGNOFF_PARTS := 1.0 1.1 1.2 1.3 1.4 1.5
PART_CORES ?= 4

.PHONY: signoff-1.0 signoff-1.1 signoff-layouts $(addprefix signoff-part-,$(SIGNOFF_PARTS))
signoff:
	@start=$$(date +%s); status=0; $(MAKE) signoff-layouts || status=1; \
	  echo "make signoff: layouts and views of the six releases took $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	$(MAKE) -j2 -k $(addprefix signoff-part-,$(SIGNOFF_PARTS)) SIGNOFF_ARGS="-j $(PART_CORES) $(SIGNOFF_ARGS)"

signoff-layouts: final views eco1 eco1-views eco2 eco2-views $(ECO2_FINAL)/gds_layers.txt g900-final g900-views \
  $(G900_VIEWS)/ossa_simt_shift_pins.sdc g900-spare-views fix-spare-views

$(addprefix signoff-part-,$(SIGNOFF_PARTS)): signoff-part-%:
	@start=$$(date +%s); status=0; $(MAKE) signoff-$* CHECKS_OUT=build/checks/part_$* || status=1; \
	  echo "make signoff: part $* took $$(( $$(date +%s) - start )) s"; exit $$status

signoff-1.0: final views
	status=0; $(SIGNOFF) signoff/ossa_simt.toml $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_BUILD)/signoff.log || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) -k checks CHECKS_NETLIST=$(VIEWS_DIR)/ossa_simt.v CHECKS_LAYOUT=$(FINAL_DIR)/final.def \
	  CHECKS_SCAN_NETLIST=$(VIEWS_DIR)/ossa_simt.v CHECKS_SPEF=$(VIEWS_DIR)/ossa_simt_tt.spef || status=1; \
	exit $$status

# floorplan and scan targets against the placed layout and the flow's settings
check: $(PLACE_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) \
	  --keepout-from-core --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DIR)/placed.def

# the same targets against the routed layout, with its signal wires kept out of the keep-out
check-final: $(FINAL_DIR)/final.odb
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) \
	  --keepout-from-core --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(FINAL_DIR)/final.def

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR)

FORCE:
