# Report pictures and tables from the flow's outputs. Include from the Makefile.

# hold and clock tree reports on a saved layout, the final one by default
# These read the layout as it stands and never start a flow stage, so they also serve a copy of an older run
# (FLOW_BUILD=...) with REPORT_DIR pointed elsewhere. One corner is loaded in each session.

REPORT_DB ?= $(FINAL_DIR)/final.odb
# parasitics per corner, CORNER standing for ss, tt or ff; empty for the wire estimates of a placed layout
REPORT_SPEF ?= $(VIEWS_DIR)/ossa_simt_CORNER.spef
REPORT_DIR ?= $(FINAL_DIR)
HOLD_CORNER ?= ff
HOLD_MODES ?= func shift
CLOCK_TREE_CORNERS ?= ss tt ff
# netlists of the stages up to the layout, earliest first, to tell which stage put in each hold buffer
HOLD_STAGE_NETLISTS ?= $(wildcard $(PLACE_DIR)/placed.v $(CTS_DIR)/cts.v $(ROUTE_DIR)/routed.v $(ECO_DIR)/eco.v)

report_spef = $(subst CORNER,$(1),$(REPORT_SPEF))
REPORT_ENV = $(STAGE_ENV) LAYOUT_DB=$(REPORT_DB)

HOLD_REPORTS := $(foreach mode,$(HOLD_MODES),$(REPORT_DIR)/hold_$(mode)_$(HOLD_CORNER).txt)
CLOCK_TREE_REPORTS := $(foreach corner,$(CLOCK_TREE_CORNERS),$(REPORT_DIR)/clock_tree_$(corner).txt)

.PHONY: hold-report clock-tree-report
hold-report: $(HOLD_REPORTS)
clock-tree-report: $(CLOCK_TREE_REPORTS)

$(REPORT_DIR)/hold_%_$(HOLD_CORNER).txt: scripts/hold_report.tcl FORCE
	@mkdir -p $(dir $@)
	$(REPORT_ENV) SDC_FILE=constraints/$*.sdc MODE=$* CORNERS=$(HOLD_CORNER) \
	  SPEF_FILE=$(call report_spef,$(HOLD_CORNER)) EARLIER_NETLISTS="$(HOLD_STAGE_NETLISTS)" REPORT=$@.new \
	  $(PNR) $< > $(@:.txt=.log) 2>&1
	mv $@.new $@

$(REPORT_DIR)/clock_tree_%.txt: scripts/clock_tree_report.tcl FORCE
	@mkdir -p $(dir $@)
	$(REPORT_ENV) CORNERS=$* SPEF_FILE=$(call report_spef,$*) REPORT=$@.new \
	  $(PNR) $< > $(@:.txt=.log) 2>&1
	mv $@.new $@

# global-route congestion map from the route stage's guides and congestion report
CONGESTION_DEF ?= $(FLOW_BUILD)/cts/cts.def

.PHONY: congestion-map
congestion-map: $(FLOW_BUILD)/route/congestion.png

$(FLOW_BUILD)/route/congestion.png: $(FLOW_BUILD)/route/route.guide $(FLOW_BUILD)/route/congestion.rpt $(CONGESTION_DEF) \
    scripts/congestion_map.py $(FLOW_DIR)/settings.tcl
	python3 scripts/congestion_map.py --guide $(FLOW_BUILD)/route/route.guide --report $(FLOW_BUILD)/route/congestion.rpt \
	  --def $(CONGESTION_DEF) --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) --output $@ \
	  | tee $(FLOW_BUILD)/route/congestion_map.txt

# integration tables for doc/integration.rst, from the views and reports of a flow build and a sign-off run
# The targets only read, so the views, the final clock report, the power runs and a sign-off run with ir must exist.
INTEGRATION_SIGNOFF ?= build/signoff/ossa_simt
INTEGRATION_TABLES ?= doc/integration_tables.rst
INTEGRATION_NOTE ?=

.PHONY: integration-tables floorplan-picture
integration-tables:
	python3 scripts/integration_tables.py --build $(FLOW_BUILD) --signoff $(INTEGRATION_SIGNOFF) \
	  --platform $(PLATFORM_DIR) --output $(INTEGRATION_TABLES) $(if $(INTEGRATION_NOTE),--note "$(INTEGRATION_NOTE)")

# floorplan picture of the final layout: macros, keep-out, cell density and pins by interface
floorplan-picture: $(FLOW_BUILD)/final/floorplan.png

$(FLOW_BUILD)/final/floorplan.png: $(FLOW_BUILD)/final/final.def scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py --def $< --platform $(PLATFORM_DIR) --output $@
