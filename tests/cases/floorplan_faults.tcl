# ============================================================================
# floorplan_faults.tcl : four floorplan faults in a placed top
# ============================================================================

foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(CHECK_LEFS)] {
    read_lef $lef
}
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Capture flop 200 um from its SRAM pin
# ----------------------------------------------------------------------------

set moved ""
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                set moved [$load getInst]
                break
            }
        }
        if {$moved ne ""} break
    }
    if {$moved ne ""} break
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 200 * $dbu}] $y
puts "fault: [$moved getName] moved 200 um east"

# ----------------------------------------------------------------------------
# Cell in the south band
# ----------------------------------------------------------------------------

set quad0 [$block findInst u_quad0]
set band_x [expr {([[$quad0 getBBox] xMin] + [[$quad0 getBBox] xMax]) / 2}]
set band_y [expr {([[$block getCoreArea] yMin] + [[$quad0 getBBox] yMin]) / 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setLocation $band_x $band_y
    puts "fault: [$inst getName] moved into the south band"
    break
}

# ----------------------------------------------------------------------------
# Partition in the wrong orientation
# ----------------------------------------------------------------------------

$quad0 setPlacementStatus PLACED
$quad0 setOrient R0
$quad0 setPlacementStatus FIRM
puts "fault: u_quad0 turned to R0"

# ----------------------------------------------------------------------------
# Hit pin on the east edge
# ----------------------------------------------------------------------------

set bterm [$block findBTerm "hit0_data\[0\]"]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0    [$box yMin]
set y1    [$box yMax]
set die_x [[$block getDieArea] xMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$die_x - $width}] $y0 $die_x $y1
$bpin setPlacementStatus PLACED
puts "fault: hit0_data\[0\] moved to the east edge"

write_def $::env(CASE_DEF_OUT)
