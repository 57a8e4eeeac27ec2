# ============================================================================
# synth.tcl : synthesis of one level to a flat netlist
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  [file dirname $::env(SYNTH_NETLIST)]
set lib_slow "$::env(LIB_DIR)/sky130_fd_sc_hd__$::env(CORNER_SLOW).lib"

# Views of the level's macros and partitions, which stay instances
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
set block_lefs [expr {[info exists ::env(SYNTH_BLOCK_LEFS)] ? $::env(SYNTH_BLOCK_LEFS) : ""}]

foreach input [list $lib_slow $::env(TECH_LEF) $::env(CELL_LEF) $::env(SYNTH_SDC) {*}$::env(SYNTH_RTL) \
                   {*}$block_libs {*}$block_lefs] {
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

# The cell library is read first, since it sets the time unit.
foreach lib $block_libs {
    read_liberty $lib
}
foreach lef $block_lefs {
    read_lef -library $lef
}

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

# A level that names its files alone has no library folder, so that a
# partition is found only as its Liberty cell and stays a black box.
set library_options {}
if {$::env(SYNTH_RTL_DIR) ne ""} {
    set library_options [list -library_dir $::env(SYNTH_RTL_DIR)]
}
read_rtl -top $top {*}$library_options {*}$::env(SYNTH_RTL)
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
