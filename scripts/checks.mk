# Project checks of the targets that the sign-off command does not measure. Include from the Makefile.
# Each target fails when its target is missed or an input is missing.

CHECKS_NETLIST ?= build/flow/synth/ossa_simt.v
CHECKS_LAYOUT ?= build/flow/place/placed.def
CHECKS_SCAN_NETLIST ?= build/flow/place/placed.v
CHECKS_SPEF ?=
CHECKS_JOBS ?= 2

.PHONY: checks check-gating check-vt check-power check-scan check-four-state check-four-state-netlist

checks: check-gating check-vt check-power check-scan check-four-state

check-gating:
	python3 scripts/gated_share.py $(CHECKS_NETLIST)

check-vt:
	python3 scripts/vt_share.py $(CHECKS_LAYOUT)

check-power:
	python3 scripts/power_ratio.py --netlist $(CHECKS_NETLIST) --jobs $(CHECKS_JOBS) $(addprefix --spef ,$(CHECKS_SPEF))

check-scan:
	python3 scripts/scan_shift.py $(CHECKS_SCAN_NETLIST)

check-four-state:
	python3 scripts/four_state.py

check-four-state-netlist:
	python3 scripts/four_state.py --netlist $(CHECKS_NETLIST)
