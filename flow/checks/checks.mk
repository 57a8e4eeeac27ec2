# ============================================================================
# checks.mk : floorplan and scan check of each placed level
# ============================================================================

# The report is written only when every item passes, so make reruns a
# failed check. A level names the LEFs of its blocks in <block>_CHECK_LEFS
# and the chain lengths of other levels in <block>_CHECK_WITH. The layout
# checked is that of <block>_CHECK_STAGE (netlist.mk), placed or routed.
$(BUILD)/%/reports/floorplan_check.rpt: $(BUILD)/$$*/$$($$*_CHECK_STAGE).def flow/checks/floorplan_check.tcl \
                                        flow/%/setup.tcl signoff/%.limits.toml
	$(call need_tools,openroad)
	@mkdir -p $(@D)
	CHECK_BLOCK=$* CHECK_DEF=$< CHECK_LEFS="$($*_CHECK_LEFS)" CHECK_CHAINS=$(@D)/chains.txt \
	CHECK_CHAINS_WITH="$($*_CHECK_WITH)" CHECK_ROUTED=$(if $(call check_routed,$*),1,0) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/checks/floorplan_check.tcl \
	  2>&1 | tee $@.part | grep -E '^(PASS|FAIL) |floorplan check'
	mv $@.part $@

.PHONY: cct_top-check quad_labeler-check cct_top-check-case routed-layers-case
cct_top-check:      $(BUILD)/cct_top/reports/floorplan_check.rpt
quad_labeler-check: $(BUILD)/quad_labeler/reports/floorplan_check.rpt

# ----------------------------------------------------------------------------
# Layout map
# ----------------------------------------------------------------------------

# Outline, pins by bus and edge, macros with their orientation, the macros'
# supply pins and the supply straps of each level's checked layout
$(BUILD)/%/reports/layout_map.txt: $(BUILD)/$$*/$$($$*_CHECK_STAGE).def flow/checks/layout_map.tcl
	$(call need_tools,openroad)
	@mkdir -p $(@D)
	MAP_BLOCK=$* MAP_DEF=$< MAP_LEFS="$($*_CHECK_LEFS)" MAP_OUT=$@ \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/checks/layout_map.tcl \
	  > $(@D)/layout_map.log 2>&1 || { tail -5 $(@D)/layout_map.log; exit 1; }

.PHONY: layout-map
layout-map: $(BUILD)/quad_labeler/reports/layout_map.txt $(BUILD)/cct_top/reports/layout_map.txt

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------

# The case puts four faults into a copy of the placed top, and the check must
# fail on each of them.
CHECK_CASE_DIR := $(BUILD)/cct_top/check_case

cct_top-check-case: $(BUILD)/cct_top/place.def tests/cases/floorplan_faults.tcl \
                    flow/checks/floorplan_check.tcl $(cct_top_CHECK_LEFS)
	$(call need_tools,openroad)
	@mkdir -p $(CHECK_CASE_DIR)
	CASE_DEF_IN=$< CASE_DEF_OUT=$(CHECK_CASE_DIR)/place.def CHECK_LEFS="$(cct_top_CHECK_LEFS)" \
	  openroad -exit -no_init -no_splash tests/cases/floorplan_faults.tcl > $(CHECK_CASE_DIR)/faults.log 2>&1
	if CHECK_BLOCK=cct_top CHECK_DEF=$(CHECK_CASE_DIR)/place.def CHECK_LEFS="$(cct_top_CHECK_LEFS)" \
	   CHECK_CHAINS=$(CHECK_CASE_DIR)/chains.txt CHECK_CHAINS_WITH= \
	   openroad -exit -no_init -no_splash -threads $(THREADS) flow/checks/floorplan_check.tcl \
	   > $(CHECK_CASE_DIR)/check.log 2>&1; then \
	  echo "error: the check passed a layout with four faults" >&2; exit 1; \
	fi
	for item in capture_rows keepouts macros pin_sides; do \
	  grep -q "^FAIL  $$item " $(CHECK_CASE_DIR)/check.log || \
	    { echo "error: the check missed the fault in $$item" >&2; exit 1; }; \
	done
	grep -E '^(PASS|FAIL) ' $(CHECK_CASE_DIR)/check.log

# The routed partition gets a net on met5, and a copy loses every signal
# wire. The routed layers item must fail on both.
ROUTE_CASE_DIR := $(BUILD)/checks/routed_layers_case
ROUTE_CASE_DEF  = $(BUILD)/quad_labeler/$(call final_stage,quad_labeler).def

routed-layers-case: $$(ROUTE_CASE_DEF) tests/floorplan_check/route_faults.tcl flow/checks/floorplan_check.tcl
	$(call need_tools,openroad)
	@mkdir -p $(ROUTE_CASE_DIR)
	CASE_DEF_IN=$< CASE_DEF_OUT=$(ROUTE_CASE_DIR)/met5.def CASE_DEF_BARE=$(ROUTE_CASE_DIR)/bare.def \
	  openroad -exit -no_init -no_splash tests/floorplan_check/route_faults.tcl > $(ROUTE_CASE_DIR)/faults.log 2>&1
	for fault in met5 bare; do \
	  if CHECK_BLOCK=quad_labeler CHECK_DEF=$(ROUTE_CASE_DIR)/$$fault.def CHECK_LEFS= CHECK_ROUTED=1 \
	     CHECK_CHAINS=$(ROUTE_CASE_DIR)/chains.txt CHECK_CHAINS_WITH= \
	     openroad -exit -no_init -no_splash -threads $(THREADS) flow/checks/floorplan_check.tcl \
	     > $(ROUTE_CASE_DIR)/$$fault.log 2>&1; then \
	    echo "error: the check passed the $$fault layout" >&2; exit 1; \
	  fi; \
	  grep "^FAIL  routed_layers " $(ROUTE_CASE_DIR)/$$fault.log || \
	    { echo "error: the routed layers item missed the $$fault fault" >&2; exit 1; }; \
	done

include flow/checks/netlist.mk
