# ============================================================================
# netlist.mk : flat timing and netlist simulations of both levels
# ============================================================================

# Every check takes a level's files from its CHECK_STAGE, the last routed
# stage of each level.
cct_top_CHECK_STAGE      ?= $(call final_stage,cct_top)
quad_labeler_CHECK_STAGE ?= $(call final_stage,quad_labeler)

CHECK_OUT   := $(BUILD)/checks
NETLIST_SIM  = SIM_THREADS=$(TB_THREADS) bash tools/sim/netlist_sim.sh

# A routed stage has the flow's own extraction beside its database. A stage
# without wires gets an estimate from its placement here.
UNROUTED_STAGES := floorplan pdn place cts

check_db      = $(BUILD)/$(1)/$($(1)_CHECK_STAGE).odb
check_netlist = $(BUILD)/$(1)/$($(1)_CHECK_STAGE).v
check_routed  = $(if $(filter $(UNROUTED_STAGES),$($(1)_CHECK_STAGE)),,1)
check_spef    = $(if $(call check_routed,$(1)),$(BUILD)/$(1)/parasitics,$(CHECK_OUT)/parasitics/$(1))/$($(1)_CHECK_STAGE)_$(2).spef
check_source  = $(1) $($(1)_CHECK_STAGE): $(if $(call check_routed,$(1)),extracted by the flow (maximum RC slow, minimum RC fast),estimated from the placement (one estimate for both corners))
estimate_spef = $(if $(call check_routed,$(1)),,$(call check_spef,$(1),$(2)))

.PHONY: netlist-checks netlist-check-cases flat-timing flat-timing-case scan-shift scan-shift-case \
        chain-cover-case netlist-mbist netlist-mbist-case netlist-reset netlist-reset-case \
        clock-report clock-report-case

netlist-checks:      flat-timing scan-shift netlist-mbist netlist-reset
netlist-check-cases: flat-timing-case scan-shift-case chain-cover-case netlist-mbist-case netlist-reset-case \
                     clock-report-case

# ----------------------------------------------------------------------------
# Parasitics of an unrouted stage
# ----------------------------------------------------------------------------

# The stem is <block>/<stage>.
$(CHECK_OUT)/parasitics/%_$(CORNER_SLOW).spef $(CHECK_OUT)/parasitics/%_$(CORNER_FAST).spef: $(BUILD)/%.odb \
                                                                                         flow/checks/parasitics.tcl
	$(call need_tools,$(PNR_EXE))
	@mkdir -p $(@D)
	BLOCK=$(patsubst %/,%,$(dir $*)) STAGE=parasitics BLOCK_DIR=$(BUILD)/$(patsubst %/,%,$(dir $*)) \
	PARASITICS_FROM=$(notdir $*) PARASITICS_DIR=$(@D) \
	  $(PLACE_ROUTE) flow/checks/parasitics.tcl > $(@D)/$(notdir $*).log 2>&1 || { tail -5 $(@D)/$(notdir $*).log; exit 1; }

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top is linked with the partition's netlist in all four instances, and
# each instance reads the partition's parasitics. Each mode and corner runs
# in a session of its own. The SRAMs have a typical view only, which serves
# both corners.
FLAT_DIR       := $(CHECK_OUT)/flat_timing
FLAT_MODES     := func shift mbist
FLAT_CORNERS   := slow fast
FLAT_INSTANCES := u_quad0 u_quad1 u_quad2 u_quad3
FLAT_SRAM_LIBS := $(filter %.lib,$(CCT_TOP_VIEWS))
FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).summary.txt))
corner_slow    := $(CORNER_SLOW)
corner_fast    := $(CORNER_FAST)

# Partition port groups of the budgets, each timed at every instance
FLAT_PORT_GROUPS := reset {rst_n} lanes {lane_valid* lane_data*} slices {slice_valid slice_end slice_number* slice_split*} \
                    readies {frag_ready equiv_ready} scan_en {scan_en} scan_in {scan_in*} lane_ready {lane_ready slice_ready} \
                    fragments {frag_valid frag_last frag_data*} equivalence {equiv_valid* equiv_data*} \
                    scan_out {scan_out*}

# Clocks are ideal until the top has a clock tree.
flat_propagated = $(if $(filter floorplan pdn place,$(cct_top_CHECK_STAGE)),0,1)

flat_corner = $(corner_$(subst .,,$(suffix $(1))))
flat_spefs  = - $(call check_spef,cct_top,$(1)) \
              $(foreach instance,$(FLAT_INSTANCES),$(instance) $(call check_spef,quad_labeler,$(1)))

$(FLAT_DIR)/%.summary.txt: $$(call check_db,cct_top) $$(call check_db,quad_labeler) \
                           $$(call estimate_spef,cct_top,$$(call flat_corner,$$*)) \
                           $$(call estimate_spef,quad_labeler,$$(call flat_corner,$$*)) \
                           constraints/cct_top/$$(basename $$*).sdc $$(FLAT_SRAM_LIBS) flow/checks/flat_timing.tcl
	$(call need_tools,$(PNR_EXE))
	$(call need_files,$(call check_netlist,cct_top) $(call check_netlist,quad_labeler) \
	  $(call check_spef,cct_top,$(call flat_corner,$*)) $(call check_spef,quad_labeler,$(call flat_corner,$*)))
	@mkdir -p $(@D)
	@rm -f $@
	FLAT_TOP=cct_top FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_OUT=$(FLAT_DIR)/$* \
	FLAT_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__$(call flat_corner,$*).lib $(FLAT_SRAM_LIBS)" \
	FLAT_NETLISTS="$(call check_netlist,cct_top) $(call check_netlist,quad_labeler)" \
	FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SPEFS="$(call flat_spefs,$(call flat_corner,$*))" \
	FLAT_SDC=constraints/cct_top/$(basename $*).sdc FLAT_PROPAGATED=$(flat_propagated) \
	FLAT_PORT_GROUPS="$(FLAT_PORT_GROUPS)" \
	  $(PLACE_ROUTE) flow/checks/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || { tail -5 $(FLAT_DIR)/$*.log; exit 1; }

# The table is kept as .part while any mode or corner has negative slack.
$(FLAT_DIR)/flat_timing.rpt: $(FLAT_SUMMARIES) flow/checks/slack_table.tcl
	@echo "parasitics: $(call check_source,cct_top)" > $@.part
	@echo "parasitics: $(call check_source,quad_labeler)" >> $@.part
	tclsh flow/checks/slack_table.tcl $(FLAT_SUMMARIES) >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

# Slack and arrival at every partition port group of every instance, in
# each mode and corner
$(FLAT_DIR)/flat_ports.rpt: $(FLAT_SUMMARIES)
	@rm -f $@
	for summary in $(FLAT_SUMMARIES); do \
	  ports=$${summary%.summary.txt}.ports.txt; \
	  test -s $$ports || { echo "error: $$ports is missing" >&2; exit 1; }; \
	  awk -v run=$$(basename $$summary .summary.txt) 'NR > 1 { printf "%-12s %s\n", run, $$0 }' $$ports; \
	done > $@.part
	{ printf '%-12s %s\n' run "$$(head -1 $(patsubst %.summary.txt,%.ports.txt,$(firstword $(FLAT_SUMMARIES))))"; cat $@.part; } > $@
	rm $@.part

flat-timing: $(FLAT_DIR)/flat_ports.rpt $(FLAT_DIR)/flat_timing.rpt

# ----------------------------------------------------------------------------
# Flat timing case
# ----------------------------------------------------------------------------

# Two instances of a small partition, timed at a relaxed and a tight clock.
# The relaxed mode must pass, the tight one must fail the table, and a run
# that lacks one instance's parasitics must stop, as must one whose port
# group matches no partition pin.
FLAT_CASE     := tests/flat_timing/cases
FLAT_CASE_DIR := $(CHECK_OUT)/flat_timing_case
flat_case_run = FLAT_TOP=case_top FLAT_MODE=$(1) FLAT_CORNER=slow FLAT_OUT=$(FLAT_CASE_DIR)/$(1).slow \
	FLAT_LIBS=$(LIB_DIR)/sky130_fd_sc_hd__$(CORNER_SLOW).lib FLAT_NETLISTS="$(FLAT_CASE)/case_top.v $(FLAT_CASE)/case_part.v" \
	FLAT_INSTANCES="u_part0 u_part1" FLAT_SDC=$(FLAT_CASE)/$(1).sdc FLAT_PROPAGATED=0 \
	FLAT_SPEFS="- $(FLAT_CASE)/case_top.spef u_part0 $(FLAT_CASE)/case_part.spef $(2)" \
	FLAT_PORT_GROUPS="$(or $(4),data {d} result {q})" \
	  $(PLACE_ROUTE) flow/checks/flat_timing.tcl > $(FLAT_CASE_DIR)/$(1)$(3).log 2>&1

flat-timing-case: flow/checks/flat_timing.tcl flow/checks/slack_table.tcl
	$(call need_tools,$(PNR_EXE))
	@rm -rf $(FLAT_CASE_DIR)
	@mkdir -p $(FLAT_CASE_DIR)
	$(call flat_case_run,relaxed,u_part1 $(FLAT_CASE)/case_part.spef)
	$(call flat_case_run,tight,u_part1 $(FLAT_CASE)/case_part.spef)
	tclsh flow/checks/slack_table.tcl $(FLAT_CASE_DIR)/relaxed.slow.summary.txt
	if tclsh flow/checks/slack_table.tcl $(FLAT_CASE_DIR)/relaxed.slow.summary.txt \
	     $(FLAT_CASE_DIR)/tight.slow.summary.txt > $(FLAT_CASE_DIR)/table.txt; then \
	  cat $(FLAT_CASE_DIR)/table.txt; echo "error: flat timing passed a path of negative slack" >&2; exit 1; fi
	grep -E '^tight +slow .*FAIL$$' $(FLAT_CASE_DIR)/table.txt
	if $(call flat_case_run,relaxed,,_unread); then \
	  echo "error: flat timing ran with an instance that has no parasitics" >&2; exit 1; fi
	grep 'loaded drivers have no parasitics' $(FLAT_CASE_DIR)/relaxed_unread.log
	grep -E '^u_part1 +result +out +1 +[0-9.]+ +[0-9.]+ +[0-9.]+$$' $(FLAT_CASE_DIR)/relaxed.slow.ports.txt
	if $(call flat_case_run,relaxed,u_part1 $(FLAT_CASE)/case_part.spef,_no_group,data {d} enable {enable*}); then \
	  echo "error: flat timing ran with a port group that matches no pin" >&2; exit 1; fi
	grep 'port group enable (enable\*) matches no pin of u_part0' $(FLAT_CASE_DIR)/relaxed_no_group.log
	@echo "flat timing case: failed as expected"

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Latency and skew of both clocks at the registers, at the registers of each
# port group of the top and inside each partition instance, and the branch
# from the clock port to each partition, on the routed stages of both levels
# with their extracted parasitics.
CLOCK_DIR     := $(CHECK_OUT)/clock_report
CLOCK_REPORTS := $(CLOCK_DIR)/func.slow.rpt $(CLOCK_DIR)/func.fast.rpt
CLOCK_NAMES   := clk_core pclk
CLOCK_SKIP    := *__sdlclkp_* sky130_sram_*
CLOCK_GROUPS  := hit_in {hit0_valid hit0_data[*] hit1_valid hit1_data[*]} hit_ready {hit0_ready hit1_ready} \
                 wave_in {wave_in_*} wave_out {wave_out_*} cluster_in {cluster_ready} \
                 cluster_out {cluster_valid cluster_data[*]} apb_in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
                 apb_out {apb_prdata[*] apb_pready apb_pslverr} mbist_out {mbist_done mbist_fail}

$(CLOCK_DIR)/%.rpt: $$(call check_db,cct_top) $$(call check_db,quad_labeler) $$(FLAT_SRAM_LIBS) \
                    constraints/cct_top/$$(basename $$*).sdc flow/checks/clock_report.tcl
	$(call need_tools,$(PNR_EXE))
	@test -n "$(call check_routed,cct_top)" -a -n "$(call check_routed,quad_labeler)" || \
	  { echo "error: the clock report needs routed stages, not $(cct_top_CHECK_STAGE) and $(quad_labeler_CHECK_STAGE)" >&2; exit 1; }
	@mkdir -p $(@D)
	CLOCK_TOP=cct_top CLOCK_MODE=$(basename $*) CLOCK_CORNER=$(call flat_corner,$*) CLOCK_OUT=$@ \
	CLOCK_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__$(call flat_corner,$*).lib $(FLAT_SRAM_LIBS)" \
	CLOCK_NETLISTS="$(call check_netlist,cct_top) $(call check_netlist,quad_labeler)" \
	CLOCK_INSTANCES="$(FLAT_INSTANCES)" CLOCK_SPEFS="$(call flat_spefs,$(call flat_corner,$*))" \
	CLOCK_SDC=constraints/cct_top/$(basename $*).sdc CLOCK_NAMES="$(CLOCK_NAMES)" \
	CLOCK_GROUPS="$(CLOCK_GROUPS)" CLOCK_SKIP="$(CLOCK_SKIP)" \
	  $(PLACE_ROUTE) flow/checks/clock_report.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	sed -n '/^clocks/,/^$$/p' $@

clock-report: $(CLOCK_REPORTS)

# The flat timing case's design, with a clock that does not exist and with
# a parasitics file that is missing. Both runs must stop without a report.
CLOCK_CASE_DIR := $(CHECK_OUT)/clock_report_case
clock_case_run  = CLOCK_TOP=case_top CLOCK_MODE=relaxed CLOCK_CORNER=slow CLOCK_OUT=$(CLOCK_CASE_DIR)/$(1).rpt \
	CLOCK_LIBS=$(LIB_DIR)/sky130_fd_sc_hd__$(CORNER_SLOW).lib CLOCK_NETLISTS="$(FLAT_CASE)/case_top.v $(FLAT_CASE)/case_part.v" \
	CLOCK_INSTANCES="u_part0 u_part1" CLOCK_NAMES="$(2)" CLOCK_GROUPS="in {in} out {out}" CLOCK_SKIP= \
	CLOCK_SPEFS="- $(FLAT_CASE)/case_top.spef u_part0 $(FLAT_CASE)/case_part.spef u_part1 $(3)" \
	CLOCK_SDC=$(FLAT_CASE)/relaxed.sdc \
	  $(PLACE_ROUTE) flow/checks/clock_report.tcl > $(CLOCK_CASE_DIR)/$(1).log 2>&1

clock-report-case: flow/checks/clock_report.tcl
	$(call need_tools,$(PNR_EXE))
	@rm -rf $(CLOCK_CASE_DIR)
	@mkdir -p $(CLOCK_CASE_DIR)
	$(call clock_case_run,good,clk,$(FLAT_CASE)/case_part.spef)
	grep -E '^branch +u_part1 ' $(CLOCK_CASE_DIR)/good.rpt
	if $(call clock_case_run,no_clock,clk clk_core,$(FLAT_CASE)/case_part.spef); then \
	  echo "error: the clock report ran with a clock that does not exist" >&2; exit 1; fi
	grep 'clock clk_core does not exist' $(CLOCK_CASE_DIR)/no_clock.log
	if $(call clock_case_run,no_spef,clk,$(CLOCK_CASE_DIR)/missing.spef); then \
	  echo "error: the clock report ran without one instance's parasitics" >&2; exit 1; fi
	grep 'missing.spef is missing' $(CLOCK_CASE_DIR)/no_spef.log
	test ! -e $(CLOCK_CASE_DIR)/no_clock.rpt -a ! -e $(CLOCK_CASE_DIR)/no_spef.rpt
	@echo "clock report case: failed as expected"

# ----------------------------------------------------------------------------
# Netlists for simulation
# ----------------------------------------------------------------------------

# The kit's cell models, and the quiet copies of its SRAM models that the
# testbench build makes. The top's list carries the partition's netlist.
NETLIST_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                       $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

$(CHECK_OUT)/lists/quad_labeler.f: $$(call check_db,quad_labeler) FORCE
	$(call need_files,$(call check_netlist,quad_labeler))
	@mkdir -p $(@D)
	@printf '%s\n' rtl/cct_pkg.sv $(NETLIST_CELL_MODELS) $(call check_netlist,quad_labeler) > $@

$(CHECK_OUT)/lists/cct_top.f: $$(call check_db,cct_top) $$(call check_db,quad_labeler) $$(TB_MODEL_FILES) FORCE
	$(call need_files,$(call check_netlist,cct_top) $(call check_netlist,quad_labeler))
	@mkdir -p $(@D)
	@printf '%s\n' rtl/cct_pkg.sv $(NETLIST_CELL_MODELS) $(TB_MODEL_FILES) \
	  $(call check_netlist,quad_labeler) $(call check_netlist,cct_top) > $@

# ----------------------------------------------------------------------------
# Chain maps
# ----------------------------------------------------------------------------

# The floorplan check writes a level's chain map before its verdict, so the
# map is taken from it whatever that verdict is. A map that is not written
# stops the scan check.
$(BUILD)/%/reports/chain_map.txt: $(BUILD)/$$*/$$($$*_CHECK_STAGE).def flow/checks/floorplan_check.tcl \
                                  flow/$$*/setup.tcl
	$(call need_tools,openroad)
	@mkdir -p $(@D)
	@rm -f $@
	-CHECK_BLOCK=$* CHECK_DEF=$< CHECK_LEFS="$($*_CHECK_LEFS)" CHECK_CHAINS=$@ CHECK_CHAINS_WITH= \
	  CHECK_CHAIN_MAP=$(@D)/chain_flops.txt \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/checks/floorplan_check.tcl > $(@D)/chain_map.log 2>&1
	@test -s $@ || { echo "error: no chain map was written for $* (see $(@D)/chain_map.log)" >&2; exit 1; }
	cat $@

# The hand-off chain map of both levels, with each chain's first and last
# flop, is written into runs/ and committed.
.PHONY: chain-map
chain-map: $(BUILD)/quad_labeler/reports/chain_map.txt $(BUILD)/cct_top/reports/chain_map.txt
	{ echo "# Scan chain map: level, chain, flops, first flop, last flop."; \
	  echo "# Generated by make chain-map from the routed layouts; do not edit."; \
	  echo "# The partition's chains are the same in u_quad0 to u_quad3."; \
	  cat $(BUILD)/quad_labeler/reports/chain_flops.txt $(BUILD)/cct_top/reports/chain_flops.txt; } > runs/chain_map.txt
	@test $$(grep -vc '^#' runs/chain_map.txt) -gt 0

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# A random pattern goes through every chain with scan_en and test_mode high,
# and each chain's output must equal its input exactly its length later.
SCAN_DIR             := $(CHECK_OUT)/scan_shift
SCAN_TB              := -Itests/scan_shift tests/scan_shift/scan_shift_check.sv
SCAN_TB_quad_labeler := quad_scan_tb tests/scan_shift/quad_scan_tb.sv
SCAN_TB_cct_top      := top_scan_tb tests/scan_shift/top_scan_tb.sv
SCAN_MAP_QUAD        := $(BUILD)/quad_labeler/reports/chain_map.txt
SCAN_MAP_TOP         := $(BUILD)/cct_top/reports/chain_map.txt
SCAN_CASES           := tests/scan_shift/bad_maps.txt

scan-shift: $(CHECK_OUT)/lists/quad_labeler.f $(CHECK_OUT)/lists/cct_top.f $(SCAN_MAP_QUAD) $(SCAN_MAP_TOP) \
            flow/checks/chain_cover.tcl
	@failed=0; \
	$(NETLIST_SIM) $(SCAN_DIR)/quad_labeler.log $(CHECK_OUT)/lists/quad_labeler.f SCAN_SHIFT pass \
	  $(SCAN_TB_quad_labeler) $(SCAN_TB) +chains=$(SCAN_MAP_QUAD) || failed=1; \
	$(NETLIST_SIM) $(SCAN_DIR)/cct_top.log $(CHECK_OUT)/lists/cct_top.f SCAN_SHIFT pass \
	  $(SCAN_TB_cct_top) $(SCAN_TB) +chains=$(SCAN_MAP_TOP) +quad_chains=$(SCAN_MAP_QUAD) || failed=1; \
	$(call chain_cover,quad_labeler,$(call check_netlist,quad_labeler),$(SCAN_MAP_QUAD)) || failed=1; \
	$(call chain_cover,cct_top,$(call check_netlist,cct_top),$(SCAN_MAP_TOP) $(SCAN_MAP_QUAD)) || failed=1; \
	test $$failed -eq 0

# Every flop of a level, collars and pass-through stages included, must be
# a scan flop, and the chain map must hold them all, with chain lengths of
# both levels within 10% of each other. $(1) level, $(2) netlist, $(3) maps.
chain_cover = tclsh flow/checks/chain_cover.tcl $(1) $(2) $(3)

# Each case adds flops to one chain of the flow's map, and the check must
# then fail on that chain.
scan-shift-case: $(CHECK_OUT)/lists/quad_labeler.f $(CHECK_OUT)/lists/cct_top.f $(SCAN_MAP_QUAD) $(SCAN_MAP_TOP) \
                 $(SCAN_CASES)
	@mkdir -p $(SCAN_DIR)/cases
	@failed=0; \
	while read -r name level chain added; do \
	  case "$$name" in ''|\#*) continue ;; esac; \
	  case "$$level" in \
	    quad_labeler) bench="$(SCAN_TB_quad_labeler)" ;; \
	    cct_top)      bench="$(SCAN_TB_cct_top) +quad_chains=$(SCAN_MAP_QUAD)" ;; \
	    *) echo "error: $(SCAN_CASES): unknown level $$level" >&2; failed=1; continue ;; \
	  esac; \
	  awk -v column=$$((chain + 2)) -v added=$$added 'NF > column - 1 { $$column = $$column + added; print }' \
	    $(BUILD)/$$level/reports/chain_map.txt > $(SCAN_DIR)/cases/$$name.txt; \
	  $(NETLIST_SIM) $(SCAN_DIR)/cases/$$name.log $(CHECK_OUT)/lists/$$level.f SCAN_SHIFT "fail:chain $$chain: " \
	    $$bench $(SCAN_TB) +chains=$(SCAN_DIR)/cases/$$name.txt || failed=1; \
	done < $(SCAN_CASES); \
	test $$failed -eq 0

# The chain cover must fail on a copy of the top's netlist where one collar
# flop and one pass-through flop are plain flops, and on a partition map
# whose first chain is 200 flops short.
CHAIN_CASE_DIR := $(SCAN_DIR)/chain_cover_case

chain-cover-case: $$(call check_db,cct_top) $(SCAN_MAP_QUAD) $(SCAN_MAP_TOP) flow/checks/chain_cover.tcl \
                  tests/scan_shift/cover_faults.sed
	@mkdir -p $(CHAIN_CASE_DIR)
	sed -f tests/scan_shift/cover_faults.sed $(call check_netlist,cct_top) > $(CHAIN_CASE_DIR)/cct_top.v
	if $(call chain_cover,cct_top,$(CHAIN_CASE_DIR)/cct_top.v,$(SCAN_MAP_TOP) $(SCAN_MAP_QUAD)) \
	     > $(CHAIN_CASE_DIR)/plain_flops.log; then \
	  echo "error: the chain cover passed a top with two plain flops" >&2; exit 1; fi
	for item in scan_flops on_chains collar pass_through; do \
	  grep "^FAIL  $$item " $(CHAIN_CASE_DIR)/plain_flops.log || \
	    { echo "error: the chain cover missed the plain flops in $$item" >&2; exit 1; }; \
	done
	awk '{ $$2 = $$2 - 200; print }' $(SCAN_MAP_QUAD) > $(CHAIN_CASE_DIR)/short_chain.txt
	if $(call chain_cover,quad_labeler,$(call check_netlist,quad_labeler),$(CHAIN_CASE_DIR)/short_chain.txt) \
	     > $(CHAIN_CASE_DIR)/short_chain.log; then \
	  echo "error: the chain cover passed a chain 200 flops short" >&2; exit 1; fi
	grep -E '^FAIL  (on_chains|spread) ' $(CHAIN_CASE_DIR)/short_chain.log
	@echo "chain cover case: failed as expected"

# ----------------------------------------------------------------------------
# Memory test
# ----------------------------------------------------------------------------

# March C- on the top's netlist within 12,000 cycles, with the done bit and
# every fail bit read over APB. The cases hold one macro's read data at zero
# on either port with the kit's models, or put a stuck bit into one macro
# through the faulty models.
MBIST_DIR := $(CHECK_OUT)/netlist_mbist

# Each case line gives a name, the level, the expectation and options.
# $(1) cases, $(2) log folder, $(3) marker, $(4) and $(5) the testbench top
# and file of the partition and of the top, $(6) a suffix of the file list.
define sim_cases
passed=0; failed=0; \
while read -r name level expect options; do \
  case "$$name" in ''|\#*) continue ;; esac; \
  case "$$level" in \
    quad_labeler) bench="$(4)" ;; \
    cct_top)      bench="$(5)" ;; \
    *) echo "error: $(1): unknown level $$level" >&2; failed=$$((failed + 1)); continue ;; \
  esac; \
  if [ -z "$$bench" ]; then echo "error: $(1): no testbench for $$level" >&2; failed=$$((failed + 1)); continue; fi; \
  if $(NETLIST_SIM) $(2)/$$name.log $(CHECK_OUT)/lists/$${level}$(6).f $(3) $$expect $$bench $$options; then \
    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done < $(1); \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0 -a $$passed -gt 0
endef

MBIST_TB            := mbist_netlist_tb tests/netlist_mbist/mbist_netlist_tb.sv
MBIST_FAULTY_MODELS := tests/mbist_fault/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
                       tests/mbist_fault/sky130_sram_1kbyte_1rw1r_32x256_8.sv

# The top's list with the faulty macro models in place of the kit's
$(CHECK_OUT)/lists/cct_top_faulty.f: $$(call check_db,cct_top) $$(call check_db,quad_labeler) $(MBIST_FAULTY_MODELS) FORCE
	$(call need_files,$(call check_netlist,cct_top) $(call check_netlist,quad_labeler))
	@mkdir -p $(@D)
	@printf '%s\n' rtl/cct_pkg.sv $(NETLIST_CELL_MODELS) $(MBIST_FAULTY_MODELS) \
	  $(call check_netlist,quad_labeler) $(call check_netlist,cct_top) > $@

netlist-mbist: $(CHECK_OUT)/lists/cct_top.f $(CHECK_OUT)/lists/cct_top_faulty.f \
               tests/netlist_mbist/cases.txt tests/mbist_fault/netlist_cases.txt
	@status=0; \
	$(call sim_cases,tests/netlist_mbist/cases.txt,$(MBIST_DIR),MBIST_NETLIST,,$(MBIST_TB)) || status=1; \
	$(call sim_cases,tests/mbist_fault/netlist_cases.txt,$(MBIST_DIR)/faulty,MBIST_NETLIST,,$(MBIST_TB),_faulty) || status=1; \
	test $$status -eq 0

netlist-mbist-case: $(CHECK_OUT)/lists/cct_top.f $(CHECK_OUT)/lists/cct_top_faulty.f \
                    tests/netlist_mbist/bad_cases.txt tests/mbist_fault/netlist_bad_cases.txt
	@status=0; \
	$(call sim_cases,tests/netlist_mbist/bad_cases.txt,$(MBIST_DIR)/cases,MBIST_NETLIST,,$(MBIST_TB)) || status=1; \
	$(call sim_cases,tests/mbist_fault/netlist_bad_cases.txt,$(MBIST_DIR)/cases,MBIST_NETLIST,,$(MBIST_TB),_faulty) || status=1; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

# Four-state runs from x and from a random start. The top takes the RTL
# test's own testbench, the partition a testbench of its ports.
RESET_DIR      := $(CHECK_OUT)/netlist_reset
RESET_TB_QUAD  := quad_reset_tb tests/netlist_reset/quad_reset_tb.sv
RESET_TB_TOP   := reset_x_tb tests/reset_x/reset_x_tb.sv

netlist-reset: $(CHECK_OUT)/lists/quad_labeler.f $(CHECK_OUT)/lists/cct_top.f tests/netlist_reset/cases.txt
	@$(call sim_cases,tests/netlist_reset/cases.txt,$(RESET_DIR),RESET_X,$(RESET_TB_QUAD),$(RESET_TB_TOP))

netlist-reset-case: $(CHECK_OUT)/lists/quad_labeler.f $(CHECK_OUT)/lists/cct_top.f tests/netlist_reset/bad_cases.txt
	@$(call sim_cases,tests/netlist_reset/bad_cases.txt,$(RESET_DIR)/cases,RESET_X,$(RESET_TB_QUAD),$(RESET_TB_TOP))
