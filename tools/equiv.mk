# Equivalence of the placed netlist with the RTL, by eqcheck

EQUIV_TOP ?= ossa_simt
EQUIV_SYNTH_DIR ?= $(FLOW_BUILD)/synth
EQUIV_PLACE_DIR ?= $(FLOW_BUILD)/place
EQUIV_NETLIST ?= $(EQUIV_PLACE_DIR)/placed.v
EQUIV_BUDGET ?= 900
EQUIV_TOOL ?= eqcheck
REF_TOOL ?= gatesyn

# eqcheck refuses a path through a symbolic link, and build/ is one.
EQUIV_DIR ?= build/equiv
EQUIV_RUN := $(shell readlink -m $(EQUIV_DIR))

# the synthesis libraries, for the functions of the cells
EQUIV_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
EQUIV_COMMA := ,
EQUIV_LIBERTY = $(subst ' ','$(EQUIV_COMMA) ',$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))

.PHONY: equiv

# placed.v is written with placed.odb
$(EQUIV_PLACE_DIR)/placed.v: $(EQUIV_PLACE_DIR)/placed.odb ;

equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH_DIR)/ossa_simt.v
	@test -n "$(SYNTH_RTL)" || { echo "equiv: no RTL files"; exit 1; }
	@test -f $(EQUIV_SYNTH_DIR)/stages/hints.lec || { echo "equiv: synthesis left no stages in $(EQUIV_SYNTH_DIR)"; exit 1; }
	rm -rf $(EQUIV_RUN)/in $(EQUIV_RUN)/job.yaml $(EQUIV_RUN)/report.json $(EQUIV_RUN)/eqcheck.log $(EQUIV_RUN)/run.log
	mkdir -p $(EQUIV_RUN)/in

# reference from the RTL, without the scan outputs that layout drives
	$(REF_TOOL) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(NUM_THREADS) --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(SYNTH_RTL)

# netlist copy without the scan outputs and the tap cells, and the stages of synthesis as hints
	python3 $(TOOLS_DIR)/eqcheck/copy_netlist.py $(EQUIV_NETLIST) $(EQUIV_RUN)/in/net.v --top $(EQUIV_TOP) \
	  --remove-port scan_out --remove-pinless TAPCELL_ASAP7_75t_L
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages

	sed -e 's|@TOP@|$(EQUIV_TOP)|' -e 's|@THREADS@|$(NUM_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(TOOLS_DIR)/eqcheck/job.yaml > $(EQUIV_RUN)/job.yaml

# Only exit 0 is a proof: 1 is a difference and 2 no answer. The outer time-out catches a run that
# overstays its own budget.
	cd $(EQUIV_RUN) && { timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -v 'the search is at work' run.log; echo "equiv: $(EQUIV_TOOL) exit $$status"; exit $$status; }
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "EQUIVALENT")' \
	  $(EQUIV_RUN)/report.json
