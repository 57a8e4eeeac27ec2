# ============================================================================
# ci.mk : checks that continuous integration runs
# ============================================================================

SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/ci

.PHONY: ci ci-function ci-function-quad ci-function-top ci-flow ci-early ci-checks ci-gate-case

ci: ci-function ci-flow ci-early ci-checks

# ----------------------------------------------------------------------------
# Function: model, testbench, rate loads and own simulation tests
# ----------------------------------------------------------------------------

# Mutants joined once every testbench run passed, and coverage at RTL
# freeze. The two levels' mutant checks take about 25 minutes each, so they
# run side by side. make bench adds the probes that the sign-off's bench may
# not hold, such as the APB bridge's core-ready check.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	$(MAKE) model
	$(MAKE) bench
	$(MAKE) rates
	$(MAKE) -j 2 ci-function-quad ci-function-top
	$(MAKE) tests

ci-function-quad:
	$(SIGNOFF) run signoff/quad_labeler.toml --only $(FUNCTION_CHECKS) -j 6 --out $(CI_OUT)/function_quad

ci-function-top:
	$(SIGNOFF) run signoff/cct_top.toml --only $(FUNCTION_CHECKS) -j 6 --out $(CI_OUT)/function_top

# ----------------------------------------------------------------------------
# Flow at full size, as far as each level goes, and its gate
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) quad_labeler-handoff quad_labeler-equiv cct_top-gds cct_top-equiv
	python3 .ci/flow_gate.py --build $(BUILD) quad_labeler:place quad_labeler:eco cct_top:place cct_top:eco

# ----------------------------------------------------------------------------
# Constraints and taps of the placed levels
# ----------------------------------------------------------------------------

ci-early:
	$(SIGNOFF) run signoff/quad_labeler.toml --early $(BUILD)/quad_labeler/place.def --out $(CI_OUT)/early_quad
	$(SIGNOFF) run signoff/cct_top.toml --early $(BUILD)/cct_top/place.def --out $(CI_OUT)/early_top

# ----------------------------------------------------------------------------
# Floorplan and scan targets, and the cases that show the checks fail
# ----------------------------------------------------------------------------

# A failing item leaves its report as .part; the gate then holds it to the
# pending list.
ci-checks: ci-gate-case
	-$(MAKE) quad_labeler-check cct_top-check
	$(MAKE) netlist-check-cases routed-layers-case cct_top-check-case
	$(MAKE) scan-shift netlist-mbist netlist-reset
	-$(MAKE) flat-timing
	python3 .ci/flow_gate.py --build $(BUILD) --floorplan quad_labeler cct_top \
	  --flat $(BUILD)/checks/flat_timing/flat_timing.rpt

# The gate must fail on a placement with negative slack and on a routed
# stage with router violations, when nothing lists them
ci-gate-case:
	for stage in place eco; do \
	  if python3 .ci/flow_gate.py --build tests/cases/flow_gate/build \
	       --pending tests/cases/flow_gate/pending bad_block:$$stage; then \
	    echo "error: the flow gate passed its failing case bad_block:$$stage" >&2; exit 1; fi; \
	done
