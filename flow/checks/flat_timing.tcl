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

# ----------------------------------------------------------------------------
# Partition port groups
# ----------------------------------------------------------------------------

# FLAT_PORT_GROUPS holds pairs of group name and partition pin patterns. For
# each instance and group, the worst setup and hold slack through its pins,
# and the latest arrival at the pins after the mean clock arrival at that
# instance's registers: at the first cells inside for inputs, which the top
# delivers, and at the last cells inside for outputs, which the partition
# drives. The budgets of the partition's own constraints compare with these.
proc worst_slack_through {pins delay} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.3f $worst
}

proc latest_arrival {pins} {
    set latest ""
    foreach pin $pins {
        foreach property {arrival_max_rise arrival_max_fall} {
            set time [get_property $pin $property]
            # A pin that no timed path reaches has an infinite arrival.
            if {![string is double -strict $time] || abs($time) > 1e6} continue
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    return $latest
}

if {[info exists ::env(FLAT_PORT_GROUPS)] && [llength $::env(FLAT_PORT_GROUPS)]} {
    set ports [open $out_base.ports.txt.part w]
    puts $ports [format "%-9s %-12s %-4s %5s %10s %10s %10s" instance group dir pins setup hold arrival]
    foreach instance $::env(FLAT_INSTANCES) {
        set clock_pins {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[string match $instance/* [get_full_name $pin]]} {
                lappend clock_pins $pin
            }
        }
        if {[llength $clock_pins] == 0} {
            error "flat timing: $instance has no registers"
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]] / [llength $clock_pins]}]

        foreach {group patterns} $::env(FLAT_PORT_GROUPS) {
            set pins [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]]
            if {[llength $pins] == 0} {
                error "flat timing: port group $group ($patterns) matches no pin of $instance"
            }
            set directions [lsort -unique [lmap pin $pins { get_property $pin direction }]]
            if {[llength $directions] != 1} {
                error "flat timing: port group $group mixes $directions pins"
            }
            if {$directions eq "input"} {
                set cells [get_fanout -from $pins -pin_levels 1 -flat]
            } else {
                set cells [get_fanin -to $pins -pin_levels 1 -flat]
            }
            set inside {}
            foreach pin $cells {
                if {[string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq $directions} {
                    lappend inside $pin
                }
            }
            set latest [latest_arrival $inside]
            set arrival none
            if {$latest ne ""} {
                set arrival [format %.3f [expr {$latest - $mean}]]
            }
            puts $ports [format "%-9s %-12s %-4s %5d %10s %10s %10s" $instance $group [string range $directions 0 2] \
                [llength $pins] [worst_slack_through $pins max] [worst_slack_through $pins min] $arrival]
        }
    }
    close $ports
    file rename -force $out_base.ports.txt.part $out_base.ports.txt
}

set summary [open $out_base.summary.txt w]
puts $summary [format "%-6s %-5s %10.3f %12.3f %10.3f %12.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
puts "flat timing: $mode $corner setup [format %.3f $setup_wns] ns ([format %.3f $setup_tns]) hold [format %.3f $hold_wns] ns ([format %.3f $hold_tns])"
