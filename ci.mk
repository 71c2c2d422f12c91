# Continuous integration: the checks that run on every landing, each a step that passes or fails.
# `make ci` runs them all, prints one line per step and ends with "N passed, N failed".

CI_BUILD ?= build/ci
CI_CONFIG := signoff/ossa_simt.toml

CI_STEPS := model lane function eco1-function eco2-function g900-function gds-layers place equiv early floorplan \
  floorplan-die gating vt \
  g900-place g900-spare-function fix-model fix-function fix-place fix-floorplan docs constraint-pairs

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
	    echo "PASS  $$step  $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$step  $$(( $$(date +%s) - start )) s  (see $(CI_BUILD)/$$step.log)"; tail -n 15 $(CI_BUILD)/$$step.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reference model and the committed cases
ci-model:
	python3 model/test_fp32.py
	python3 model/test_ossa.py
	python3 model/gen_cases.py --check

# lane unit test
ci-lane:
	BUILD_DIR=$(CI_BUILD)/lane tests/lane/run.sh

# the sign-off command's function checks on the RTL and the bench
ci-function:
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff_function

# the same on release 1.1's patched RTL and bench
ci-eco1-function:
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/ossa_simt_eco1.toml --only lock,design,bench --out $(CI_BUILD)/signoff_eco1_function

# the same on release 1.2's configuration, whose function and bench are release 1.1's
ci-eco2-function:
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/ossa_simt_eco2.toml --only lock,design,bench --out $(CI_BUILD)/signoff_eco2_function

# the same on the 900 MHz grade's configuration: release 1.1's RTL and bench with clk at 1.111 ns
ci-g900-function:
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/ossa_simt_900.toml --only lock,design,bench --out $(CI_BUILD)/signoff_g900_function

# the same on release 1.4's configuration, whose function and bench are the grade's
ci-g900-spare-function:
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/ossa_simt_900_spare.toml --only lock,design,bench --out $(CI_BUILD)/signoff_g900_spare_function

# release 1.5's model and the committed cases, which its generator writes with the kernels of the workload run
ci-fix-model:
	$(MAKE) --no-print-directory fix-sources
	python3 $(FIX_SRC)/model/gen_cases.py --check --out tests/cases

# the sign-off command's function checks on release 1.5's patched RTL and bench, coverage and mutants included
ci-fix-function:
	$(MAKE) --no-print-directory fix-sources
	signoff run $(FIX_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff_fix_function

# self-test of the layer-by-layer GDS comparison on two small files, a planted wire among them
ci-gds-layers:
	BUILD_DIR=$(CI_BUILD)/gds_layers tests/gds_layers/run.sh

# synthesis, floorplan, scan and placement, which stop on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies
ci-place:
	$(MAKE) --no-print-directory place

# equivalence of the placed netlist with the RTL
ci-equiv: ci-place
	$(MAKE) --no-print-directory equiv

# constraints, exceptions and taps of the placed layout in both modes
ci-early: ci-place
	signoff run $(CI_CONFIG) --early $(PLACE_DIR)/placed.def --out $(CI_BUILD)/signoff_early

# floorplan and scan targets of the placed layout and the flow's settings
ci-floorplan: ci-place
	$(MAKE) --no-print-directory check

# The check with the keep-out measured from the die's edges, where the requirement places it, must fail on
# release 1.0's placed layout, whose keep-out counts from the core's edges, with these lines and on keep-out
# items alone. The cell and supply lines end in counts, so only their start is matched.
KEEPOUT_DIE_FAILS := \
  "FAIL: a hard placement blockage covers the keep-out (89.700, 12.500) to (104.700, 27.500)" \
  "FAIL: a routing blockage on M1 covers the keep-out" \
  "FAIL: a routing blockage on M2 covers the keep-out" \
  "FAIL: a routing blockage on M3 covers the keep-out" \
  "FAIL: a routing blockage on M4 covers the keep-out" \
  "FAIL: a routing blockage on M5 covers the keep-out" \
  "FAIL: no cell overlaps the keep-out (" \
  "FAIL: the supply grid's M1 to M5 wires stop around the keep-out ("

ci-floorplan-die: ci-place
	@mkdir -p $(CI_BUILD)
	status=0; python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DIR)/placed.def > $(CI_BUILD)/floorplan_die.txt \
	  || status=$$?; cat $(CI_BUILD)/floorplan_die.txt; test $$status -eq 1
	grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(CI_BUILD)/floorplan_die.txt
	for line in $(KEEPOUT_DIE_FAILS); do \
	  grep -Fq -- "$$line" $(CI_BUILD)/floorplan_die.txt || { echo "expected: $$line"; exit 1; }; \
	done
	awk '/^FAIL/ && !/keep-out/ { print "not a keep-out item: " $$0; bad = 1 } END { exit bad }' \
	  $(CI_BUILD)/floorplan_die.txt

# clock-gated share of flops and SLVT share of cells
ci-gating: ci-place
	python3 scripts/gated_share.py $(SYNTH_DIR)/ossa_simt.v

ci-vt: ci-place
	python3 scripts/vt_share.py $(PLACE_DIR)/placed.def

# the grade's synthesis and placement with its own constraints and settings, which stop as release 1.0's do
ci-g900-place:
	$(MAKE) --no-print-directory g900-place

# release 1.5's synthesis and placement, which stop as release 1.0's do, and its floorplan and scan targets
# with the keep-out measured from the die's edges
ci-fix-place:
	$(MAKE) --no-print-directory fix-place

ci-fix-floorplan: ci-fix-place
	python3 scripts/check_floorplan.py $(FIX_SETTINGS_ARGS) --outline-of-release --platform $(PLATFORM_DIR) \
	  --floorplan $(FIX_BUILD)/floorplan/floorplan.def --placed $(FIX_BUILD)/place/placed.def

# The apt package python3-docutils serves the system's Python, which PATH may put behind another python3, so
# the docs step takes the first of the two that imports docutils.
CI_DOCS_PYTHON = $(shell python3 -c 'import docutils' 2>/dev/null && echo python3 || echo /usr/bin/python3)

# reStructuredText of the README and the run records, after a self-test on a README that lost a table's directive
ci-docs:
	BUILD_DIR=$(CI_BUILD)/docs PYTHON=$(CI_DOCS_PYTHON) tests/docs/run.sh
	$(CI_DOCS_PYTHON) scripts/rst_check.py README.rst runs/*.rst

# the grade's constraints against release 1.0's, after a self-test on planted copies
ci-constraint-pairs:
	BUILD_DIR=$(CI_BUILD)/constraint_pairs tests/constraint_pairs/run.sh
	python3 scripts/sdc_pair_check.py --base constraints --grade constraints/g900
