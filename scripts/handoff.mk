# Hand-off: read-back of the views, the committed copies under views/, and the power runs on the final netlist.
# Included from the Makefile after the views.

COMMITTED_VIEWS := ossa_simt.lef ossa_simt_ss.lib ossa_simt_ff.lib ossa_simt_func.sdc ossa_simt_shift.sdc
VIEW_MODES := func shift
MACRO_CELLS := fakeram_256x128 fakeregfile_64x64

# read-back in the open tools, which the chip team uses
READBACK_TIMER ?= sta -no_init -no_splash -exit
READBACK_LAYOUT ?= openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
READBACK_ENV = VIEW_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) KIT_LEFS="$(KIT_LEFS)" MACRO_CELLS="$(MACRO_CELLS)"

POWER_DIR := $(FLOW_BUILD)/power
POWER_CORNER := tt

.PHONY: views-check views-commit power

# Every tool reads every mode in a session of its own, and each session leaves its log. The verdicts are
# collected in readback.log.
views-check: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS) ossa_simt.v)
	@status=0; rm -f $(VIEWS_DIR)/readback.log; \
	for tool in timer layout; do \
	  if [ $$tool = timer ]; then command="$(READBACK_TIMER)"; else command="$(READBACK_LAYOUT)"; fi; \
	  for mode in $(VIEW_MODES); do \
	    log=$(VIEWS_DIR)/readback_$${tool}_$$mode.log; \
	    $(READBACK_ENV) MODE=$$mode $$command scripts/views_readback.tcl > $$log 2>&1 || status=1; \
	    { grep -h '^READBACK' $$log || echo "READBACK FAIL: no verdict in $$log"; } | sed "s|^|$$tool $$mode: |" \
	      | tee -a $(VIEWS_DIR)/readback.log; \
	  done; \
	done; exit $$status

views-commit: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# The four bench runs on the final netlist with the parasitics of the typical corner, where the power ratios
# are judged. The activity is kept while the netlist, the cell models and the bench are unchanged.
power: $(VIEWS_DIR)/ossa_simt.v $(VIEWS_DIR)/ossa_simt_$(POWER_CORNER).spef
	python3 scripts/power_ratio.py --netlist $< --spef $(word 2,$^) --jobs $(CHECKS_JOBS) --out $(POWER_DIR) --reuse
