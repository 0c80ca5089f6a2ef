# Checks of every landing, added to the ci target
#
# Each signoff run gets its own folder, because a run empties the folder it writes.

CI := $(BUILD_ROOT)/ci
SIGNOFF ?= signoff

.PHONY: ci-function ci-early ci-scripts ci-eco1 ci-xbar

ci: ci-function ci-early ci-scripts ci-eco1 ci-xbar

# bench, coverage and mutants of both levels
ci-function:
	@mkdir -p $(CI)
	$(SIGNOFF) run signoff/sbr_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/function_sbr_top
	$(SIGNOFF) run signoff/sbr_link.toml --only lock,design,bench,coverage,mutants --out $(CI)/function_sbr_link

# constraints and taps: the partition on its placed database, the top on its netlist
ci-early: ci-flow
	@mkdir -p $(CI)
	$(SIGNOFF) run signoff/sbr_link.toml --early $(BUILD_ROOT)/sbr_link/3_1_gpl.odb --out $(CI)/early_sbr_link
	$(MAKE) --no-print-directory BLOCK=sbr_top synth
	$(SIGNOFF) run signoff/sbr_top.toml --early $(BUILD_ROOT)/sbr_top/1_synth.v --out $(CI)/early_sbr_top

# the project's own checks on the placed partition, and their bad-input tests
ci-scripts: ci-flow
	$(PYTHON) tests/test_model.py
	$(PYTHON) tests/test_xbar_model.py
	$(PYTHON) tests/prove_carry_rows.py
	$(PYTHON) scripts/check_floorplan.py --selftest
	$(PYTHON) scripts/check_flat_timing.py --selftest
	$(PYTHON) tests/test_checks.py --only hold_buffers
	$(PYTHON) scripts/check_floorplan.py --block sbr_link $(BUILD_ROOT)/sbr_link/3_1_gpl.odb

# The ECO: its patches on a copy of the sources (a patch that does not apply fails), the bench, coverage,
# mutants and planted faults on the copy, the constraints on its synthesized netlist, and the bad-input cases
# of the patch step and of the options that point the checks at the ECO
ci-eco1: ci-flow
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory eco1-src
	$(SIGNOFF) run signoff/sbr_top_eco1.toml --only lock,design,bench,coverage,mutants,faults \
	  --out $(CI)/function_sbr_top_eco1
	$(MAKE) --no-print-directory eco1-synth
	$(SIGNOFF) run signoff/sbr_top_eco1.toml --early $(ECO1_BUILD)/1_synth.v --out $(CI)/early_sbr_top_eco1
	$(PYTHON) tests/test_checks.py --only eco_stale eco_partition eco_outside xprop_copy floorplan_utilization

# The crossbar fix on ECO 1's sources: the cycle model against its crossbar (routes moved in traffic too, and
# stray writes with the picked-route fault), and the bench, coverage, mutants and planted faults
ci-xbar:
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory xbar-src
	$(PYTHON) tests/test_xbar_model.py --rtl $(XBAR_SRC) --version pipe --fault tests/faults/xbar_select_route.patch
	$(SIGNOFF) run signoff/sbr_top_xbar.toml --only lock,design,bench,coverage,mutants,faults \
	  --out $(CI)/function_sbr_top_xbar
