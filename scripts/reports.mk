# Report pictures and tables from the flow's outputs. Include from the Makefile.

# global-route congestion map from the route stage's guides and congestion report
CONGESTION_DEF ?= $(FLOW_BUILD)/cts/cts.def

.PHONY: congestion-map
congestion-map: $(FLOW_BUILD)/route/congestion.png

$(FLOW_BUILD)/route/congestion.png: $(FLOW_BUILD)/route/route.guide $(FLOW_BUILD)/route/congestion.rpt $(CONGESTION_DEF) \
    scripts/congestion_map.py $(FLOW_DIR)/settings.tcl
	python3 scripts/congestion_map.py --guide $(FLOW_BUILD)/route/route.guide --report $(FLOW_BUILD)/route/congestion.rpt \
	  --def $(CONGESTION_DEF) --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) --output $@ \
	  | tee $(FLOW_BUILD)/route/congestion_map.txt
