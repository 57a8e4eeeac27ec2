# ============================================================================
# block.mk : make settings of the quadrant labeler partition
# ============================================================================

BLOCKS += quad_labeler

quad_labeler_RTL_READ          := rtl/cct_pkg.sv $(wildcard rtl/quad_pkg.sv) rtl/quad_labeler.sv
quad_labeler_RTL_DIR           := rtl
quad_labeler_RTL               := rtl/cct_pkg.sv $(wildcard rtl/quad_*.sv) \
                                  rtl/cct_clock_gate.sv rtl/cct_sync2.sv rtl/cct_reset_sync.sv
quad_labeler_SDC               := constraints/quad_labeler/func.sdc constraints/quad_labeler/shift.sdc
quad_labeler_MODES             := func shift
quad_labeler_ABSTRACT_FROM     := eco
quad_labeler_LAST_STAGE        := handoff
quad_labeler_GDS_PIN_DRAWING   := 1
quad_labeler_EARLY_OUT         := $(BUILD)/signoff_early_quad
quad_labeler_MAX_LAYER         := met4
quad_labeler_PICTURE_LEFS      :=
quad_labeler_PICTURE_UNITS     := u_intake,u_map,u_union,u_equiv,u_sums,u_closure
quad_labeler_CLOCKS            := clk_core
quad_labeler_EQUIV_FROM        := eco
quad_labeler_EQUIV_REMOVE      := scan_out
quad_labeler_EQUIV_HOLD        := scan_en=0
