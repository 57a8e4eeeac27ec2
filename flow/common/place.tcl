# ============================================================================
# place.tcl : placement, scan stitching and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/trees.tcl

load_stage pdn
read_constraints
free_scan_enable
set_layers
set_dont_use $::env(DONT_USE_CELLS)

# conb_1 abutting some cells breaks the npc.2 rule, so it keeps one site
# free on each side through every legalization.
set_placement_padding -masters $tie_cell -left 1 -right 1

if {[file exists flow/$block_name/place.tcl]} {
    source flow/$block_name/place.tcl
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# Timing-driven placement buffers nets as it goes, so a block that builds
# reset trees places the first time for wire length alone, with its reset
# nets still whole.
set first_timing [expr {$reset_tree_sinks > 0 ? {} : {-timing_driven}}]
global_placement {*}$first_timing -density $place_density -random_seed $::env(SEED)

if {$scan_chains > 0} {
    scan_stitch $scan_chains scan_in scan_out
}
build_reset_trees

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven \
    -density $place_density -random_seed $::env(SEED)

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
estimate_parasitics -placement

repair_design

# ----------------------------------------------------------------------------
# Timing repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Legalization moves the buffers that repair put where there is no room, such
# as over a band or a partition, up to a millimetre away. A block with long
# wires across such areas repairs again from the legal placement, where each
# round moves fewer cells.
for {set round 2} {$round <= $place_repair_rounds} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Repair behind the clock tree may place a crowded die again, which once
# carried a partition's output buffers up to 270 um from their pins and put
# that wire ahead of the band. A block that sets lock_port_buffers keeps each
# port buffer where it stands, at its pin.
if {$lock_port_buffers} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[string match "*__buf_*" [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage
