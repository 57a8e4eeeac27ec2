# ============================================================================
# flat_timing.tcl : one mode and corner timed flat across levels
# ============================================================================

set top         $::env(FLAT_TOP)
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set out_base    $::env(FLAT_OUT)

proc need_file {path} {
    if {![file exists $path]} {
        error "flat timing: $path is missing"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
    read_liberty [need_file $lib]
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog [need_file $netlist]
}
link_design $top

# Every partition instance must be linked to its netlist, not left a box.
foreach instance $::env(FLAT_INSTANCES) {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        error "flat timing: $instance has no cells, so its netlist was not linked"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# FLAT_SPEFS holds pairs of instance and file, with "-" for the top itself.
foreach {instance spef} $::env(FLAT_SPEFS) {
    if {$instance eq "-"} {
        read_spef [need_file $spef]
    } else {
        read_spef -path $instance [need_file $spef]
    }
}
report_parasitic_annotation -report_unannotated > $out_base.annotation.rpt

# Tie cells and outputs without a load may lack parasitics. Any other driver
# without them means a file did not match its netlist.
set missing {}
set report [open $out_base.annotation.rpt]
while {[gets $report line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    if {[string match *conb* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    lappend missing $name
}
close $report
if {[llength $missing]} {
    error "flat timing: [llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The SDC reads the mean clock arrival at the registers only once a clock
# tree exists, so it is read after the clocks are marked propagated.
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
    read_sdc [need_file $sdc]
}
if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -digits 3 -fields {slew cap fanout} > $out_base.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out_base.hold.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        error "flat timing: slack '$value' is not a number"
    }
}

set summary [open $out_base.summary.txt w]
puts $summary [format "%-6s %-5s %10.3f %12.3f %10.3f %12.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
puts "flat timing: $mode $corner setup [format %.3f $setup_wns] ns ([format %.3f $setup_tns]) hold [format %.3f $hold_wns] ns ([format %.3f $hold_tns])"
