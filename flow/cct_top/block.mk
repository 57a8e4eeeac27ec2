# ============================================================================
# block.mk : make settings of the top
# ============================================================================

BLOCKS += cct_top

# The top reads its own files alone, so the partition's RTL never enters its
# synthesis and the partition is linked as the Liberty cell of its abstract.
cct_top_RTL           := $(wildcard rtl/cct_*.sv)
cct_top_RTL_READ      := rtl/cct_pkg.sv $(filter-out rtl/cct_pkg.sv rtl/cct_top.sv,$(sort $(cct_top_RTL))) \
                         rtl/cct_top.sv
cct_top_RTL_DIR       :=
cct_top_SDC           := constraints/cct_top/func.sdc constraints/cct_top/shift.sdc \
                         constraints/cct_top/mbist.sdc
cct_top_LAST_STAGE    := gds
cct_top_EARLY_OUT     := $(BUILD)/signoff_early_top
cct_top_MAX_LAYER     := met5

# ----------------------------------------------------------------------------
# Views of the SRAMs and the partition
# ----------------------------------------------------------------------------

CCT_TOP_SRAMS  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CCT_TOP_VIEWS  := $(foreach sram,$(CCT_TOP_SRAMS),$(BUILD)/cct_top/macros/$(sram).lef \
                                                  $(BUILD)/cct_top/macros/$(sram).lib)
CCT_TOP_KIT    := $(foreach sram,$(CCT_TOP_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
CCT_TOP_QUAD   := $(BUILD)/quad_labeler/abstract/done
CCT_TOP_QUAD_LEF := $(BUILD)/quad_labeler/abstract/quad_labeler.lef

$(CCT_TOP_VIEWS) &: $(call stamp,flow/cct_top/macro_views.tcl $(CCT_TOP_KIT))
	$(call need_files,$(CCT_TOP_KIT))
	PDK=sky130A tclsh flow/cct_top/macro_views.tcl $(BUILD)/cct_top/macros

# The abstract's files are written before its done mark, so they are taken
# through it.
$(CCT_TOP_QUAD_LEF): $(CCT_TOP_QUAD)
	@test -e $@

$(BUILD)/quad_labeler/abstract/quad_labeler_%.lib: $(CCT_TOP_QUAD)
	@test -e $@

cct_top_SYNTH_LIBS    := $(filter %.lib,$(CCT_TOP_VIEWS)) \
                         $(BUILD)/quad_labeler/abstract/quad_labeler_$(CORNER_SLOW).lib
cct_top_SYNTH_LEFS    := $(filter %.lef,$(CCT_TOP_VIEWS)) $(CCT_TOP_QUAD_LEF)
cct_top_PICTURE_LEFS  := $(cct_top_SYNTH_LEFS)
cct_top_PICTURE_UNITS := u_hit_store.u_intake,u_hit_store.u_store,u_hit_store.u_dispatch,u_merge,u_output,u_collar,u_wave_stage,u_apb,u_regs,u_mbist,band_,reset_tree_,quad_clock

# The viewer's own trial route stops on the top (GRT-0228, an edge usage past
# its 16-bit count), and with the flow's layer adjustments it ran for over
# 40 minutes. The top's congestion is therefore read from the router's trial
# route (cct_top-congestion), and its picture shows the placement alone.
cct_top_PICTURE_CONGESTION := 0

$(BUILD)/cct_top/floorplan.odb: $(CCT_TOP_VIEWS) $(CCT_TOP_QUAD)

# ----------------------------------------------------------------------------
# GDS and hand-off
# ----------------------------------------------------------------------------

# The partition's GDS comes from its own flow, with its pin shapes already on
# the drawing layers. The DEF reader takes relative LEF paths from the DEF's
# folder and drops a LEF it does not find there with a warning only, which
# placed every mirrored macro one height too low, so the GDS rule passes
# these paths to the merge as absolute ones. The GDS, the hand-off views and
# the checks take the ECO stage's layout, as the partition's do.
cct_top_MODES     := func shift mbist
cct_top_GDS_LEFS  := $(filter %.lef,$(CCT_TOP_VIEWS)) $(CCT_TOP_QUAD_LEF)
cct_top_GDS_CELLS := $(foreach sram,$(CCT_TOP_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds) \
                     $(BUILD)/quad_labeler/final.gds

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

cct_top_CHECK_LEFS := $(cct_top_SYNTH_LEFS)
cct_top_CHECK_WITH := $(BUILD)/quad_labeler/reports/chains.txt

$(BUILD)/cct_top/reports/floorplan_check.rpt: $(BUILD)/quad_labeler/reports/floorplan_check.rpt

include flow/checks/checks.mk

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The SRAMs and the partitions are compared at their pins.
cct_top_EQUIV_FROM     := eco
cct_top_CLOCKS         := clk_core pclk
cct_top_EQUIV_REMOVE   := scan_out
cct_top_EQUIV_HOLD     := scan_en=0 test_mode=0
cct_top_EQUIV_LIBS     := $(cct_top_SYNTH_LIBS)
cct_top_EQUIV_BLACKBOX := quad_labeler $(CCT_TOP_SRAMS)
