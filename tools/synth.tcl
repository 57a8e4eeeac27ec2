# ============================================================================
# synth.tcl : synthesis of one level to a flat netlist
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  [file dirname $::env(SYNTH_NETLIST)]
set lib_slow "$::env(LIB_DIR)/sky130_fd_sc_hd__$::env(CORNER_SLOW).lib"

foreach input [list $lib_slow $::env(TECH_LEF) $::env(CELL_LEF) $::env(SYNTH_SDC) {*}$::env(SYNTH_RTL)] {
    if {![file exists $input]} {
        error "synthesis input $input is missing"
    }
}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Library and wire model
# ----------------------------------------------------------------------------

read_liberty -dont_use $::env(SYNTH_DONT_USE) $lib_slow
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# ----------------------------------------------------------------------------
# Register policy
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count so that the RTL check and the
# equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5 -format end
report_wns
report_tns

write_netlist -flat $::env(SYNTH_NETLIST)
