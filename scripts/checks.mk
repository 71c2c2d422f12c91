# Project checks of the targets that the sign-off command does not measure. Include from the Makefile.
# Each target fails when its target is missed or an input is missing.

CHECKS_NETLIST ?= build/flow/synth/ossa_simt.v
CHECKS_LAYOUT ?= build/flow/place/placed.def
CHECKS_SCAN_NETLIST ?= build/flow/place/placed.v
CHECKS_SPEF ?=
CHECKS_JOBS ?= 2
# a work folder of its own for each part of make signoff that runs beside another (else the scripts' defaults)
CHECKS_OUT ?=
checks_out = $(if $(CHECKS_OUT),--out $(CHECKS_OUT)/$(1))
# spare settings of a layout with spare cells (flow/g900_spare_settings.tcl): the spare flops are counted apart
# and check-spares joins the checks
CHECKS_SPARES ?=
checks_spares = $(if $(CHECKS_SPARES), --spares $(CHECKS_SPARES))

.PHONY: checks check-gating check-vt check-power check-scan check-four-state check-four-state-netlist check-spares

checks: check-gating check-vt check-power check-scan check-four-state $(if $(CHECKS_SPARES),check-spares)

check-gating:
	python3 scripts/gated_share.py $(CHECKS_NETLIST)$(checks_spares)

check-vt:
	python3 scripts/vt_share.py $(CHECKS_LAYOUT)

check-power:
	python3 scripts/power_ratio.py --netlist $(CHECKS_NETLIST) --jobs $(CHECKS_JOBS) $(addprefix --spef ,$(CHECKS_SPEF)) \
	  $(call checks_out,power)

check-scan:
	python3 scripts/scan_shift.py $(CHECKS_SCAN_NETLIST)$(checks_spares) $(call checks_out,scan)

check-spares:
	python3 scripts/spare_check.py --def $(CHECKS_LAYOUT) --settings flow/settings.tcl --settings flow/g900_settings.tcl \
	  --settings $(CHECKS_SPARES) --platform $(PLATFORM_DIR)

check-four-state:
	python3 scripts/four_state.py $(call checks_out,four_state)

check-four-state-netlist:
	python3 scripts/four_state.py --netlist $(CHECKS_NETLIST) $(call checks_out,four_state_netlist)
