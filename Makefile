# ============================================================================
# Makefile : Athyrium-CCT build from RTL to hand-off views
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

# Thread count and seed are pinned so that a rerun gives the same layout.
BUILD   ?= build
THREADS ?= 4
SEED    ?= 17
export THREADS SEED

# ----------------------------------------------------------------------------
# Process kit
# ----------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export PDK_ROOT FLOW_HOME PLATFORM_DIR

export TECH_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_GDS       := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export LIB_DIR        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export RCX_DIR        := $(PDK_ROOT)/sky130A/libs.tech/openlane
export CORNER_SLOW    := ss_100C_1v60
export CORNER_TYPICAL := tt_025C_1v80
export CORNER_FAST    := ff_n40C_1v95

# Probe, power-domain and delay cells serve no logic; scan flops are placed
# by the scan swap after the floorplan, never by synthesis.
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* \
                         sky130_fd_sc_hd__lpflow_*
export SYNTH_DONT_USE := $(DONT_USE_CELLS) \
                         sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* \
                         sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__sdf* \
                         sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
                         sky130_fd_sc_hd__dl[rx]*
export SYNTH_EFFORT   ?= medium

# ----------------------------------------------------------------------------
# Tools and parts
# ----------------------------------------------------------------------------

BLOCKS :=

include tools/tools.mk
include $(wildcard flow/*/block.mk)
include $(wildcard model/model.mk tests/tests.mk)
include .ci/ci.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout gives every source a new date, so no stage rule reads a source
# directly. Each source has a stamp holding its SHA-256, which is rewritten
# only when the hash changes, and the stage rules depend on the stamps. Make
# still runs the stamp recipe for a source newer than its stamp, but a stamp
# left as it was does not rerun the stage. Kit files outside the repository
# are stamped under kit/ by their absolute path.
STAMPS := $(BUILD)/stamps

stamp = $(foreach file,$(1),$(if $(filter /%,$(file)),$(STAMPS)/kit$(file),$(STAMPS)/src/$(file)).sha256)

define write_stamp
@mkdir -p $(@D)
@sum=$$(sha256sum < $< | cut -d ' ' -f 1); \
 if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; echo "stamp: $< changed"; fi
endef

$(STAMPS)/src/%.sha256: %
	$(write_stamp)

$(STAMPS)/kit/%.sha256: /%
	$(write_stamp)

# The list of a block's RTL files is stamped as well, so that a file taken
# out of the list reruns synthesis.
$(STAMPS)/list/%_RTL.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(sort $($*_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: file list of $* changed"; fi

.PHONY: FORCE
FORCE:

need_tools = @for tool in $(1); do command -v $$tool >/dev/null || { echo "error: $$tool is not on PATH" >&2; exit 1; }; done
need_files = @for file in $(1); do test -e $$file || { echo "error: $$file is missing" >&2; exit 1; }; done

KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(LIB_DIR)/sky130_fd_sc_hd__$(CORNER_SLOW).lib \
             $(LIB_DIR)/sky130_fd_sc_hd__$(CORNER_TYPICAL).lib \
             $(LIB_DIR)/sky130_fd_sc_hd__$(CORNER_FAST).lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_KIT := $(TECH_LEF) $(CELL_LEF) $(LIB_DIR)/sky130_fd_sc_hd__$(CORNER_SLOW).lib

# A level's macros and partitions are read as Liberty cells with their LEF,
# in <block>_SYNTH_LIBS and <block>_SYNTH_LEFS, and keep their instances. A
# netlist equal to the last one keeps its date, so that an RTL change that
# leaves a level's logic alone does not rerun its layout.
$(BUILD)/%/synth.v: $$(call stamp,$$($$*_RTL) constraints/$$*/func.sdc tools/synth.tcl tools/tools.mk $(SYNTH_KIT)) \
                    $(STAMPS)/list/%_RTL.txt $$($$*_SYNTH_LIBS) $$($$*_SYNTH_LEFS)
	$(call need_tools,$(SYNTH_EXE))
	$(call need_files,$(KIT_FILES) $($*_RTL) $($*_SYNTH_LIBS) $($*_SYNTH_LEFS))
	@mkdir -p $(@D)/logs
	SYNTH_TOP=$* SYNTH_RTL="$($*_RTL_READ)" SYNTH_RTL_DIR=$($*_RTL_DIR) \
	SYNTH_BLOCK_LIBS="$($*_SYNTH_LIBS)" SYNTH_BLOCK_LEFS="$($*_SYNTH_LEFS)" \
	SYNTH_SDC=constraints/$*/func.sdc SYNTH_NETLIST=$@.part SYNTH_STAGES=$(@D)/equiv/in/stages \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTHESIZE) 2>&1 | tee $(@D)/logs/synth.log
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Every stage reads the database of the one before and writes its own
# STAGE.odb, .def, .v and .sdc, so a change reruns only the stages after it.
FLOW_LIBRARY := $(call stamp,flow/common/setup.tcl flow/common/steps.tcl flow/common/sites.tcl $(PNR_HOOKS) $(KIT_FILES))

define run_stage
$(call need_tools,$(PNR_EXE))
$(call need_files,$(KIT_FILES))
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
BLOCK=$(1) STAGE=$(2) BLOCK_DIR=$(BUILD)/$(1) \
  $(PLACE_ROUTE) flow/common/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

block_files = $(call stamp,flow/$(1)/setup.tcl $(wildcard flow/$(1)/$(2).tcl) $($(1)_SDC))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $(call stamp,flow/common/floorplan.tcl flow/common/scan.tcl) \
                          $(FLOW_LIBRARY) $$(call block_files,$$*,floorplan)
	$(call run_stage,$*,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/floorplan.odb $(call stamp,flow/common/pdn.tcl) \
                    $(FLOW_LIBRARY) $$(call block_files,$$*,pdn)
	$(call run_stage,$*,pdn)

$(BUILD)/%/place.odb: $(BUILD)/%/pdn.odb $(call stamp,flow/common/place.tcl flow/common/scan.tcl flow/common/trees.tcl) \
                      $(FLOW_LIBRARY) $$(call block_files,$$*,place)
	$(call run_stage,$*,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb $(call stamp,flow/common/cts.tcl) \
                    $(FLOW_LIBRARY) $$(call block_files,$$*,clock)
	$(call run_stage,$*,cts)

$(BUILD)/%/route.odb: $(BUILD)/%/cts.odb $(call stamp,flow/common/route.tcl) \
                      $(FLOW_LIBRARY) $$(call block_files,$$*,route)
	$(call run_stage,$*,route)

$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb $(call stamp,flow/common/eco.tcl) \
                    $(FLOW_LIBRARY) $$(call block_files,$$*,eco)
	$(call run_stage,$*,eco)

$(BUILD)/%/abstract/done: $(BUILD)/%/$$($$*_ABSTRACT_FROM).odb $(call stamp,flow/common/abstract.tcl flow/common/view.tcl) \
                          $(FLOW_LIBRARY) $$(call stamp,$$($$*_SDC))
	$(call need_tools,$(PNR_EXE))
	@mkdir -p $(@D) $(BUILD)/$*/logs
	ABSTRACT_FROM=$($*_ABSTRACT_FROM) BLOCK=$* STAGE=abstract BLOCK_DIR=$(BUILD)/$* \
	  $(PLACE_ROUTE) flow/common/abstract.tcl 2>&1 | tee $(BUILD)/$*/logs/abstract.log
	for corner in $(CORNER_SLOW) $(CORNER_TYPICAL) $(CORNER_FAST); do \
	  STAGE_CORNER=$$corner ABSTRACT_FROM=$($*_ABSTRACT_FROM) BLOCK=$* STAGE=view BLOCK_DIR=$(BUILD)/$* \
	    $(PLACE_ROUTE) flow/common/view.tcl 2>&1 | tee $(BUILD)/$*/logs/view_$$corner.log || exit 1; \
	done
	touch $@

$(BUILD)/%.def: $(BUILD)/%.odb
	test -e $@

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------

# The GDS is streamed from the last stage's DEF with the cells' layouts. A
# level names the LEF and GDS of its macros and partitions in <block>_GDS_LEFS
# and <block>_GDS_CELLS, and a partition sets <block>_GDS_PIN_DRAWING to 1.
PYTHON_EXE ?= python3
final_stage = $(or $($(1)_FINAL_FROM),eco)

$(BUILD)/%/final.gds: $(BUILD)/%/$$(call final_stage,$$*).def $(call stamp,flow/common/gds.py) \
                      $$($$*_GDS_LEFS) $$($$*_GDS_CELLS)
	$(call need_files,$(TECH_LEF) $(CELL_LEF) $(CELL_GDS))
	GDS_DEF=$< GDS_OUT=$@.part GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(abspath $($*_GDS_LEFS))" \
	GDS_CELLS="$(CELL_GDS) $($*_GDS_CELLS)" GDS_PIN_DRAWING=$(or $($*_GDS_PIN_DRAWING),0) \
	  $(PYTHON_EXE) flow/common/gds.py 2>&1 | tee $(BUILD)/$*/logs/gds.log
	mv $@.part $@

# GDS, LEF, Liberty and SPEF of each corner, netlist and one SDC a mode
$(BUILD)/%/handoff/done: $(BUILD)/%/final.gds $(BUILD)/%/abstract/done $(call stamp,flow/common/sdc.tcl) \
                         $$(call stamp,$$($$*_SDC))
	@mkdir -p $(@D)
	for mode in $($*_MODES); do \
	  SDC_MODE=$$mode SDC_FROM=$(call final_stage,$*) BLOCK=$* STAGE=sdc BLOCK_DIR=$(BUILD)/$* \
	    $(PLACE_ROUTE) flow/common/sdc.tcl 2>&1 | tee $(BUILD)/$*/logs/sdc_$$mode.log || exit 1; \
	done
	cp $(BUILD)/$*/final.gds $(@D)/$*.gds
	cp $(BUILD)/$*/$(call final_stage,$*).v $(@D)/$*.v
	cp $(BUILD)/$*/abstract/$*.lef $(@D)/$*.lef
	for corner in $(CORNER_SLOW) $(CORNER_TYPICAL) $(CORNER_FAST); do \
	  cp $(BUILD)/$*/abstract/$*_$$corner.lib $(@D)/$*_$$corner.lib && \
	  cp $(BUILD)/$*/parasitics/$(call final_stage,$*)_$$corner.spef $(@D)/$*_$$corner.spef || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The layout netlist of a stage is proved equal to the RTL, with the scan
# enable held off and the scan outputs, which the RTL only ties, left out.
EQUIV_IGNORE := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
                sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

$(BUILD)/%/equiv/done: $(BUILD)/%/$$($$*_EQUIV_FROM).odb $(BUILD)/%/synth.v $(call stamp,tools/equiv.tcl) \
                       $$($$*_EQUIV_LIBS)
	$(call need_tools,$(SYNTH_EXE) $(EQUIV_EXE))
	EQUIV_TOP=$* EQUIV_NETLIST=$(BUILD)/$*/$($*_EQUIV_FROM).v EQUIV_DIR=$(@D) \
	EQUIV_RTL="$($*_RTL_READ)" EQUIV_RTL_DIR=rtl EQUIV_CLOCKS="$($*_CLOCKS)" \
	EQUIV_REMOVE="$($*_EQUIV_REMOVE)" EQUIV_HOLD="$($*_EQUIV_HOLD)" EQUIV_IGNORE="$(EQUIV_IGNORE)" \
	EQUIV_LIBS="$($*_EQUIV_LIBS)" EQUIV_BLACKBOX="$($*_EQUIV_BLACKBOX)" \
	  $(EQUIV_CHECK) 2>&1 | tee $(BUILD)/$*/logs/equiv.log
	touch $@

# ----------------------------------------------------------------------------
# Pictures and early sign-off
# ----------------------------------------------------------------------------

$(BUILD)/%/reports/place.png: $(BUILD)/%/place.def $(call stamp,flow/common/picture.tcl) $$($$*_PICTURE_LEFS)
	$(call need_tools,openroad)
	$(call need_files,$($*_PICTURE_LEFS))
	QT_QPA_PLATFORM=offscreen BLOCK=$* PICTURE_DEF=$< PICTURE=$@ \
	PICTURE_LEFS="$($*_PICTURE_LEFS)" PICTURE_MAX_LAYER=$($*_MAX_LAYER) \
	PICTURE_CONGESTION=$(if $(filter 0,$($*_PICTURE_CONGESTION)),0,1) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl \
	  2>&1 | tee $(BUILD)/$*/logs/picture.log
	test -s $@
	$(if $(filter 0,$($*_PICTURE_CONGESTION)),,test -s $(@D)/place_congestion.png)

# Placed cells coloured by unit, brighter where denser
$(BUILD)/%/reports/place_units.png: $(BUILD)/%/place.def $(call stamp,flow/common/unit_map.py) $$($$*_PICTURE_LEFS)
	python3 flow/common/unit_map.py --def $< --out $@ --legend $(@D)/place_units.txt \
	  --units "$($*_PICTURE_UNITS)" $(foreach lef,$(CELL_LEF) $($*_PICTURE_LEFS),--lef $(lef))

$(BUILD)/%/reports/place.congestion.rpt: $(BUILD)/%/place.odb $(call stamp,flow/common/congestion.tcl) $(FLOW_LIBRARY)
	$(call need_tools,$(PNR_EXE))
	CONGESTION_FROM=place BLOCK=$* STAGE=congestion BLOCK_DIR=$(BUILD)/$* \
	  $(PLACE_ROUTE) flow/common/congestion.tcl 2>&1 | tee $(BUILD)/$*/logs/congestion.log

# ----------------------------------------------------------------------------
# Targets of each block
# ----------------------------------------------------------------------------

define block_targets
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-eco \
        $(1)-gds $(1)-handoff $(1)-abstract $(1)-equiv $(1)-picture $(1)-congestion $(1)-early $(1)-clean
$(1): $(1)-$($(1)_LAST_STAGE)
$(1)-synth:     $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn:       $(BUILD)/$(1)/pdn.odb
$(1)-place:     $(BUILD)/$(1)/place.odb
$(1)-cts:       $(BUILD)/$(1)/cts.odb
$(1)-route:     $(BUILD)/$(1)/route.odb
$(1)-eco:       $(BUILD)/$(1)/eco.odb
$(1)-gds:       $(BUILD)/$(1)/final.gds
$(1)-handoff:   $(BUILD)/$(1)/handoff/done
$(1)-abstract:  $(BUILD)/$(1)/abstract/done
$(1)-equiv:     $(BUILD)/$(1)/equiv/done
$(1)-picture:   $(BUILD)/$(1)/reports/place.png $(BUILD)/$(1)/reports/place_units.png
$(1)-congestion: $(BUILD)/$(1)/reports/place.congestion.rpt
$(1)-early: $(BUILD)/$(1)/place.def
	$$(call need_tools,signoff)
	$$(call need_files,signoff/$(1).toml)
	signoff run signoff/$(1).toml -j $$(THREADS) --early $$< --out $$($(1)_EARLY_OUT)
$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_targets,$(block))))

.PHONY: all
all: $(BLOCKS)

.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%.odb $(BUILD)/%.def
.NOTINTERMEDIATE: $(STAMPS)/%.sha256 $(STAMPS)/list/%_RTL.txt

# ----------------------------------------------------------------------------
# Hand-off of both levels
# ----------------------------------------------------------------------------

# Every level hands off GDS, LEF, netlist, Liberty and SPEF of each corner
# and one SDC a mode, from its final stage, into $(BUILD)/<block>/handoff.
# Each Liberty view is written from a session with its corner alone, and the
# views are then held to corner order, which a view written with the slow
# corner loaded as well breaks.
$(foreach block,$(BLOCKS),$(eval $(block)_ABSTRACT_FROM ?= $$(call final_stage,$(block))))

handoff_views = $(foreach corner,$(CORNER_SLOW) $(CORNER_TYPICAL) $(CORNER_FAST),$(BUILD)/$(1)/handoff/$(1)_$(corner).lib)

.PHONY: handoff handoff-case
handoff: $(BLOCKS:%=%-handoff) flow/checks/view_corners.tcl
	@failed=0; \
	for block in $(BLOCKS); do \
	  echo "$$block: $$(cd $(BUILD)/$$block/handoff && ls | grep -v '^done$$' | tr '\n' ' ')"; \
	  tclsh flow/checks/view_corners.tcl $(BUILD)/$$block/handoff/$${block}_{$(CORNER_SLOW),$(CORNER_TYPICAL),$(CORNER_FAST)}.lib \
	    || failed=1; \
	done; \
	test $$failed -eq 0

# The partition's slow view given as its fast one must fail the order.
handoff-case: $(BUILD)/quad_labeler/abstract/done flow/checks/view_corners.tcl
	if tclsh flow/checks/view_corners.tcl $(BUILD)/quad_labeler/abstract/quad_labeler_{$(CORNER_SLOW),$(CORNER_TYPICAL),$(CORNER_SLOW)}.lib; then \
	  echo "error: the view order passed a slow view as the fast one" >&2; exit 1; fi
	@echo "view order case: failed as expected"

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Both levels are built to GDS from their final stages, judged by the
# sign-off command, partition first, and checked by the project's own
# scripts. A failing step does not stop the ones after it. The table at the
# end fails on any step that failed or left no result; OPEN is a miss that
# signoff/pending lists. RECORD=1 writes the sign-off figures to runs/.
SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_RESULTS := $(SIGNOFF_OUT)/results
SIGNOFF_ALL     := build_quad_labeler build_cct_top signoff_quad_labeler signoff_cct_top \
                   flat_timing scan_shift netlist_reset netlist_mbist floorplan_check failing_cases
SIGNOFF_STEPS   ?= $(SIGNOFF_ALL)
signoff_record   = $(if $(filter 1,$(RECORD)),--record)
signoff_log      = $(SIGNOFF_RESULTS)/$(1).log

# Steps reach make through this name, so that make -n prints them and runs
# none of them.
SIGNOFF_MAKE     = $(MAKE) --no-print-directory

# $(1) step, $(2) command, $(3) command that prints the figure, $(4) command
# that passes when every miss of a failed step is listed as pending. A step
# left out of SIGNOFF_STEPS is not run, and the run is then no sign-off.
define signoff_step
$(if $(filter $(1),$(SIGNOFF_STEPS)),-@echo "signoff: $(1)"
-@status=FAIL; \
if { $(2); } > $(call signoff_log,$(1)) 2>&1; then status=PASS; \
elif $(if $(4),{ $(4); } >> $(call signoff_log,$(1)) 2>&1,false); then status=OPEN; fi; \
figure=$$({ $(3); } 2>/dev/null | head -1 || true); \
echo "$$status $${figure:-no figure in $(call signoff_log,$(1))}" > $(SIGNOFF_RESULTS)/$(1).result)
endef

# Figures
stage_figure   = echo "$$(grep -E '^(stage|cells|setup_wns_ns|hold_wns_ns|drc_violations) ' \
                   $(BUILD)/$(1)/reports/$(call final_stage,$(1)).summary.rpt | tr -s ' ' | paste -sd ' ')"
verdict_figure = grep -E '^SIGNOFF ' $(call signoff_log,signoff_$(1)) | tail -1
flat_figure    = cat $(FLAT_DIR)/flat_timing.rpt $(FLAT_DIR)/flat_timing.rpt.part 2>/dev/null | \
                 awk '$$7 ~ /^(PASS|FAIL)$$/ && $$2 == "slow" && (setup == "" || $$3 < setup) { setup = $$3; at = $$1 } \
                      $$7 ~ /^(PASS|FAIL)$$/ && $$2 == "fast" && (hold == "" || $$5 < hold) { hold = $$5; hold_at = $$1 } \
                      END { if (setup != "") print "setup " setup " ns (" at " slow) hold " hold " ns (" hold_at " fast)" }'
cases_figure   = grep -hoE '^[^ ]+: [0-9]+ passed. [0-9]+ failed' $(call signoff_log,$(1)) | sed 's|^.*/||' | paste -sd ' '
mbist_figure   = cycles=$$(sed -n 's/.*FIGURE mbist_cycles \([0-9]*\).*/\1/p' $(MBIST_DIR)/clean.log) && test -n "$$cycles" && \
                 echo "$$cycles cycles (at most 12000) $$($(call cases_figure,netlist_mbist))"
plan_figure    = reports=$$(ls $(BUILD)/quad_labeler/reports/floorplan_check.rpt* $(BUILD)/cct_top/reports/floorplan_check.rpt*) && \
                 echo "$$(cat $$reports | grep -cE '^PASS ') items pass, failing: $$(cat $$reports | awk '$$1 == "FAIL" { print $$2 }' | paste -sd ' ')"

# Pending misses
flat_pending = test $$(grep -cE '^(func|shift|mbist) +(slow|fast) .*(PASS|FAIL)$$' $(FLAT_DIR)/flat_timing.rpt.part) -eq 6 && \
               python3 .ci/flow_gate.py --build $(BUILD) --flat $(FLAT_DIR)/flat_timing.rpt
plan_pending = python3 .ci/flow_gate.py --build $(BUILD) --floorplan quad_labeler cct_top

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	$(call signoff_step,build_quad_labeler,$(SIGNOFF_MAKE) quad_labeler-gds quad_labeler-abstract,$(call stage_figure,quad_labeler))
	$(call signoff_step,build_cct_top,$(SIGNOFF_MAKE) cct_top-gds,$(call stage_figure,cct_top))
	$(call signoff_step,signoff_quad_labeler,\
	  $(SIGNOFF) run signoff/quad_labeler.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT)/quad_labeler $(signoff_record) \
	  && grep -q '^SIGNOFF PASS' $(call signoff_log,signoff_quad_labeler),\
	  $(call verdict_figure,quad_labeler),grep -q '^SIGNOFF OPEN' $(call signoff_log,signoff_quad_labeler))
	$(call signoff_step,signoff_cct_top,\
	  $(SIGNOFF) run signoff/cct_top.toml -D build=$(BUILD) -D quad_report=$(SIGNOFF_OUT)/quad_labeler/report.json \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/cct_top $(signoff_record) && grep -q '^SIGNOFF PASS' $(call signoff_log,signoff_cct_top),\
	  $(call verdict_figure,cct_top),grep -q '^SIGNOFF OPEN' $(call signoff_log,signoff_cct_top))
	$(call signoff_step,flat_timing,rm -f $(FLAT_DIR)/flat_timing.rpt $(FLAT_DIR)/flat_timing.rpt.part && $(SIGNOFF_MAKE) flat-timing,\
	  $(flat_figure),$(flat_pending))
	$(call signoff_step,scan_shift,$(SIGNOFF_MAKE) scan-shift,grep -E '^(PASS|FAIL)  spread ' $(call signoff_log,scan_shift) | tail -1 | cut -c 22-)
	$(call signoff_step,netlist_reset,$(SIGNOFF_MAKE) netlist-reset,$(call cases_figure,netlist_reset))
	$(call signoff_step,netlist_mbist,rm -rf $(MBIST_DIR) && $(SIGNOFF_MAKE) netlist-mbist,$(mbist_figure))
	$(call signoff_step,floorplan_check,\
	  rm -f $(BUILD)/quad_labeler/reports/floorplan_check.rpt* $(BUILD)/cct_top/reports/floorplan_check.rpt* \
	  && $(SIGNOFF_MAKE) quad_labeler-check cct_top-check,$(plan_figure),$(plan_pending))
	$(call signoff_step,failing_cases,$(SIGNOFF_MAKE) netlist-check-cases handoff-case,\
	  echo "$$(grep -c 'failed as expected' $(call signoff_log,failing_cases)) cases failed as expected")
	@passed=0; open=0; failed=0; \
	printf '\n%-22s %-6s %s\n' check result figure; \
	for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(SIGNOFF_RESULTS)/$$step.result 2>/dev/null || echo "FAIL did not run"); \
	  verdict=$${result%% *}; \
	  printf '%-22s %-6s %s\n' $$step $$verdict "$${result#* }"; \
	  case $$verdict in PASS) passed=$$((passed + 1)) ;; OPEN) open=$$((open + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "signoff: $$passed passed, $$open open, $$failed failed$(if $(filter-out $(SIGNOFF_STEPS),$(SIGNOFF_ALL)), with steps left out)"; \
	$(if $(filter-out $(SIGNOFF_STEPS),$(SIGNOFF_ALL)),true,test $$passed -eq $(words $(SIGNOFF_ALL)) && echo "signoff: signed off" || echo "signoff: not signed off"); \
	test $$failed -eq 0
