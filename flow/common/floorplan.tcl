# ============================================================================
# floorplan.tcl : outline, pins, taps and scan swap
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog [need_file $block_dir/synth.v]
link_design $block_name
read_constraints

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------

source flow/$block_name/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

if {$scan_chains > 0} {
    scan_swap scan_en
}

report_stage
save_stage
