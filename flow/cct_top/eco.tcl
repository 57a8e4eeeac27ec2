# ============================================================================
# eco.tcl : cct_top hooks before the repair on the routed layout
# ============================================================================

# The router is given the set flops' SET_B contact as an obstruction, as at
# the route stage (flow/cct_top/route.tcl), where the database lacks it.
set contact_layer [[[ord::get_db] getTech] findLayer mcon]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set contact [list [expr {round(6.640 * $dbu)}] [expr {round(1.445 * $dbu)}] \
                  [expr {round(6.810 * $dbu)}] [expr {round(1.615 * $dbu)}]]
foreach name {sky130_fd_sc_hd__sdfstp_1 sky130_fd_sc_hd__sdfstp_2 sky130_fd_sc_hd__sdfstp_4
              sky130_fd_sc_hd__sdfsbp_1 sky130_fd_sc_hd__sdfsbp_2} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    set present 0
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $contact_layer &&
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $contact} {
            set present 1
        }
    }
    if {!$present} {
        odb::dbBox_create $master $contact_layer {*}$contact
        puts "eco: contact obstruction added to $name"
    } else {
        puts "eco: contact obstruction present on $name"
    }
}

# ----------------------------------------------------------------------------
# Reset cones held
# ----------------------------------------------------------------------------

# Setup repair does not time the recovery checks, and in a first trial it
# sized the buffers ahead of the store collars' reset down and put new ones
# on nets round them, so that recovery missed by 1.009 ns. Every cell and net
# between a register and the asynchronous set and reset pins is therefore
# held, cells in place, through the repair, and freed after it.
proc reset_cone {} {
    set block [ord::get_db_block]
    set nets  [dict create]
    set cells [dict create]
    set todo  {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                set net [$iterm getNet]
                if {$net ne "NULL"} { lappend todo $net }
            }
        }
    }
    while {[llength $todo] > 0} {
        set net  [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $nets [$net getName]] || [$net isSpecial]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            dict set cells [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    list [dict values $cells] [dict values $nets]
}

lassign [reset_cone] ::reset_cells ::reset_nets
set ::reset_status {}
foreach inst $::reset_cells {
    lappend ::reset_status [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
set ::reset_net_status {}
foreach net $::reset_nets {
    lappend ::reset_net_status [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 1
}
puts "eco: [llength $::reset_cells] cells and [llength $::reset_nets] nets of the reset cones held"

proc after_eco_repair {} {
    foreach entry $::reset_status {
        lassign $entry inst status touch
        $inst setPlacementStatus $status
        $inst setDoNotTouch $touch
    }
    foreach entry $::reset_net_status {
        lassign $entry net touch
        $net setDoNotTouch $touch
    }
}

# ----------------------------------------------------------------------------
# Repair settings
# ----------------------------------------------------------------------------

# A single repair on the route stage's extraction left setup at -1.825 ns,
# because every net that it touched was routed again round the crowded
# store, longer than the estimate had it (record cct_top_eco_1). The top
# therefore hands the repair to the router's own loop, which extracts each
# round again and undoes the rounds that lose: -0.987 ns at sign-off on the
# layout of release 1.1 (record cct_top_eco_2). The loop read hold about
# 0.03 ns and slew up to a fifth under the sign-off command, so it aims at
# 0.08 ns of hold and repairs slew with a margin of 20%. Neither margin
# moved the sign-off reading in that record (hold +0.005 ns, 19 slew pins),
# since hold repair stopped short of its margin and slew repair runs only
# where the loop's own reading breaks the limit. Setup repair sizes no cell
# down, which had moved neighbours and lengthened their routes again.
set eco_routed_repair 1
set hold_margin       0.08
set eco_setup_args    {-skip_size_down}
set eco_design_args   {-slew_margin 20}
