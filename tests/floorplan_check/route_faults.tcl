# ============================================================================
# route_faults.tcl : routed partition with a wire above its layers
# ============================================================================

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF)] {
    read_lef $lef
}
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Signal segment on met5
# ----------------------------------------------------------------------------

# A net of its own, so that no routed net is changed
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set fault [odb::dbNet_create $block fault_met5]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $fault]
$encoder newPath [$tech findLayer met5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
puts "fault: net fault_met5 has 20 um of met5"
write_def $::env(CASE_DEF_OUT)

# ----------------------------------------------------------------------------
# Routed stage without wires
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fault: every signal wire removed"
write_def $::env(CASE_DEF_BARE)
