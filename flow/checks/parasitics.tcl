# ============================================================================
# parasitics.tcl : estimated SPEF of an unrouted stage
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

set from     $::env(PARASITICS_FROM)
set out_dir  $::env(PARASITICS_DIR)

load_stage $from
set_layers
file mkdir $out_dir

# A routed stage must be timed on the flow's own extraction, never on an
# estimate, so wires stop this script.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        error "parasitics: $block_name $from has routed wires, so it takes the flow's extraction"
    }
}

# One estimate from the cell positions serves both corners.
set slow $out_dir/${from}_$::env(CORNER_SLOW).spef
estimate_parasitics -placement -spef_file $slow
file copy -force $slow $out_dir/${from}_$::env(CORNER_FAST).spef
puts "parasitics: $block_name $from estimated from the placement"
