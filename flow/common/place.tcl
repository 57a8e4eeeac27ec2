# ============================================================================
# place.tcl : placement, scan stitching and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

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

global_placement -timing_driven -density $place_density -random_seed $::env(SEED)

if {$scan_chains > 0} {
    scan_stitch $scan_chains scan_in scan_out
}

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
