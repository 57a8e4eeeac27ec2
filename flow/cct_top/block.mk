# ============================================================================
# block.mk : make settings of the top
# ============================================================================

BLOCKS += cct_top

cct_top_RTL_READ      := rtl/cct_pkg.sv rtl/cct_top.sv
cct_top_RTL           := $(wildcard rtl/*.sv)
cct_top_SDC           := constraints/cct_top/func.sdc constraints/cct_top/shift.sdc \
                         constraints/cct_top/mbist.sdc
cct_top_LAST_STAGE    := place
cct_top_EARLY_OUT     := $(BUILD)/signoff_early_top

# ----------------------------------------------------------------------------
# Views of the SRAMs and the partition
# ----------------------------------------------------------------------------

CCT_TOP_SRAMS  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CCT_TOP_VIEWS  := $(foreach sram,$(CCT_TOP_SRAMS),$(BUILD)/cct_top/macros/$(sram).lef \
                                                  $(BUILD)/cct_top/macros/$(sram).lib)
CCT_TOP_QUAD   := $(BUILD)/quad_labeler/abstract/done

$(CCT_TOP_VIEWS) &: flow/cct_top/macro_views.tcl
	$(call need_files,$(foreach sram,$(CCT_TOP_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef))
	PDK=sky130A tclsh flow/cct_top/macro_views.tcl $(BUILD)/cct_top/macros

$(BUILD)/cct_top/floorplan.odb: $(CCT_TOP_VIEWS) $(CCT_TOP_QUAD)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

cct_top_CHECK_LEFS := $(filter %.lef,$(CCT_TOP_VIEWS)) $(BUILD)/quad_labeler/abstract/quad_labeler.lef
cct_top_CHECK_WITH := $(BUILD)/quad_labeler/reports/chains.txt

$(BUILD)/cct_top/reports/floorplan_check.rpt: $(BUILD)/quad_labeler/reports/floorplan_check.rpt

include flow/checks/checks.mk
