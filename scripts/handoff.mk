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

.PHONY: views-commit power

# Every tool reads every mode in a session of its own, and each session leaves its log. The verdicts are
# collected in readback.log. The shift mode is read with the constraints that hold scan_en at the pins.
# readback_rules TARGET VIEWS: the target that reads back the views folder VIEWS
define readback_rules
.PHONY: $(1)
$(1): $(addprefix $(2)/,$(COMMITTED_VIEWS) ossa_simt.v ossa_simt_shift_pins.sdc)
	@status=0; rm -f $(2)/readback.log; \
	for tool in timer layout; do \
	  if [ $$$$tool = timer ]; then command="$$(READBACK_TIMER)"; else command="$$(READBACK_LAYOUT)"; fi; \
	  for mode in $$(VIEW_MODES); do \
	    log=$(2)/readback_$$$${tool}_$$$$mode.log; \
	    $$(READBACK_ENV) VIEW_DIR=$(2) SDC_shift=$(2)/ossa_simt_shift_pins.sdc MODE=$$$$mode \
	      $$$$command scripts/views_readback.tcl > $$$$log 2>&1 || status=1; \
	    { grep -h '^READBACK' $$$$log || echo "READBACK FAIL: no verdict in $$$$log"; } | sed "s|^|$$$$tool $$$$mode: |" \
	      | tee -a $(2)/readback.log; \
	  done; \
	done; exit $$$$status
endef

$(eval $(call readback_rules,views-check,$(VIEWS_DIR)))

views-commit: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# The four bench runs on the final netlist with the parasitics of the typical corner, where the power ratios
# are judged. The activity is kept while the netlist, the cell models and the bench are unchanged.
power: $(VIEWS_DIR)/ossa_simt.v $(VIEWS_DIR)/ossa_simt_$(POWER_CORNER).spef
	python3 scripts/power_ratio.py --netlist $< --spef $(word 2,$^) --jobs $(CHECKS_JOBS) --out $(POWER_DIR) --reuse

# Shift constraints for a timer that reads the kit's clock gate as it is: scan_en held at the pins that it
# reaches but not at the clock gates' test pins. The readback takes them for the shift mode, and they are
# committed with the other constraints.
# shift_pins_rules VIEWS: ossa_simt_shift_pins.sdc in the views folder VIEWS
define shift_pins_rules
$(1)/ossa_simt_shift_pins.sdc: $(1)/ossa_simt_shift.sdc $(1)/ossa_simt.v scripts/shift_sdc.py
	python3 scripts/shift_sdc.py $(1) --output $$@
endef

SHIFT_PINS_SDC = $(VIEWS_DIR)/ossa_simt_shift_pins.sdc
$(eval $(call shift_pins_rules,$(VIEWS_DIR)))

.PHONY: shift-sdc
shift-sdc: $(SHIFT_PINS_SDC)

# Worst setup and hold slack of every mode at SS and FF with the views' parasitics, in the open timer, one
# session for each mode and corner. The verdicts are collected in timing.log.
# views_timing_rules TARGET VIEWS: the target that times the views folder VIEWS
VIEW_CORNERS := ss ff

define views_timing_rules
.PHONY: $(1)
$(1): $(addprefix $(2)/,$(COMMITTED_VIEWS) ossa_simt.v $(VIEW_CORNERS:%=ossa_simt_%.spef) ossa_simt_shift_pins.sdc)
	@status=0; rm -f $(2)/timing.log; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(2)/readback_timer_$$$${mode}_$$$$corner.log; \
	    $$(READBACK_ENV) VIEW_DIR=$(2) SDC_shift=$(2)/ossa_simt_shift_pins.sdc MODE=$$$$mode CORNER=$$$$corner \
	      $$(READBACK_TIMER) scripts/views_readback.tcl > $$$$log 2>&1 || status=1; \
	    { grep -h -e '^READBACK' -e 'endpoints:' -e 'slack' $$$$log || echo "READBACK FAIL: no verdict in $$$$log"; } \
	      | sed "s|^|$$$$mode $$$$corner: |" | tee -a $(2)/timing.log; \
	  done; \
	done; exit $$$$status
endef

$(eval $(call views_timing_rules,views-timing,$(VIEWS_DIR)))
