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

.PHONY: checks check-gating check-vt check-power check-scan check-four-state check-four-state-netlist

checks: check-gating check-vt check-power check-scan check-four-state

check-gating:
	python3 scripts/gated_share.py $(CHECKS_NETLIST)

check-vt:
	python3 scripts/vt_share.py $(CHECKS_LAYOUT)

check-power:
	python3 scripts/power_ratio.py --netlist $(CHECKS_NETLIST) --jobs $(CHECKS_JOBS) $(addprefix --spef ,$(CHECKS_SPEF)) \
	  $(call checks_out,power)

check-scan:
	python3 scripts/scan_shift.py $(CHECKS_SCAN_NETLIST) $(call checks_out,scan)

check-four-state:
	python3 scripts/four_state.py $(call checks_out,four_state)

check-four-state-netlist:
	python3 scripts/four_state.py --netlist $(CHECKS_NETLIST) $(call checks_out,four_state_netlist)
