# ============================================================================
# clock_report.tcl : clock latency, skew and partition branches, flat
# ============================================================================

set top        $::env(CLOCK_TOP)
set mode       $::env(CLOCK_MODE)
set corner     $::env(CLOCK_CORNER)
set out_file   $::env(CLOCK_OUT)
set instances  $::env(CLOCK_INSTANCES)
set clocks     $::env(CLOCK_NAMES)
set groups     $::env(CLOCK_GROUPS)
set skipped    $::env(CLOCK_SKIP)

proc need_file {path} {
    if {![file exists $path]} {
        error "clock report: $path is missing"
    }
    return $path
}

proc number {value} {
    if {![string is double -strict $value]} {
        error "clock report: '$value' is not a number"
    }
    format %.3f $value
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) {
    read_liberty [need_file $lib]
}
foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog [need_file $netlist]
}
link_design $top

foreach instance $instances {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        error "clock report: $instance has no cells, so its netlist was not linked"
    }
}

# CLOCK_SPEFS holds pairs of instance and file, with "-" for the top itself.
# Every partition instance must have its own file.
set annotated {}
foreach {instance spef} $::env(CLOCK_SPEFS) {
    if {$instance eq "-"} {
        read_spef [need_file $spef]
    } else {
        read_spef -path $instance [need_file $spef]
        lappend annotated $instance
    }
}
foreach instance $instances {
    if {$instance ni $annotated} {
        error "clock report: $instance has no parasitics"
    }
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc [need_file $sdc]
}
set_propagated_clock [all_clocks]

foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        error "clock report: clock $clock does not exist in $::env(CLOCK_SDC)"
    }
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Register clock pins of each clock with their early and late arrival. Clock
# gates and macros are no sinks of the tree and are left out.
proc skipped_cell {pin} {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    foreach pattern $::skipped {
        if {[string match $pattern $reference]} {
            return 1
        }
    }
    return 0
}

set sinks [dict create]
foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {[skipped_cell $pin]} continue
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict set sinks $clock [get_full_name $pin] [list [number $late] [number $early]]
    }
    if {![dict exists $sinks $clock]} {
        error "clock report: clock $clock reaches no register"
    }
}

proc owner {pin_name} {
    foreach instance $::instances {
        if {[string match $instance/* $pin_name]} {
            return $instance
        }
    }
    return -
}

# Count, late minimum, mean and maximum, skew and early mean of a set of pins
proc latency_row {clock pins} {
    if {[llength $pins] == 0} {
        return [list 0 - - - - -]
    }
    set late {}
    set early {}
    foreach pin $pins {
        lassign [dict get $::sinks $clock $pin] late_time early_time
        lappend late $late_time
        lappend early $early_time
    }
    set low  [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    list [llength $pins] [number $low] [number [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] [number $high] \
        [number [expr {$high - $low}]] [number [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

set report [open $out_file.part w]
puts $report "# clock report of $top, mode $mode, corner $corner, clocks propagated, times in ns"
puts $report "# late arrivals (min, mean, max, skew) and the mean early arrival at register clock pins"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set row_format "%-10s %-16s %-9s %6s %8s %8s %8s %8s %8s"
puts $report ""
puts $report [format $row_format clocks clock part registers min mean max skew early]
set top_mean [dict create]
foreach clock $clocks {
    set by_part [dict create]
    foreach pin [dict keys [dict get $sinks $clock]] {
        dict lappend by_part [owner $pin] $pin
    }
    foreach part [concat - $instances] {
        set pins [expr {[dict exists $by_part $part] ? [dict get $by_part $part] : {}}]
        if {$part ne "-" && [llength $pins] == 0} continue
        set row [latency_row $clock $pins]
        if {$part eq "-"} {
            dict set top_mean $clock [lindex $row 2]
        }
        puts $report [format $row_format clock $clock [expr {$part eq "-" ? "top" : $part}] {*}$row]
    }
    puts $report [format $row_format clock $clock all {*}[latency_row $clock [dict keys [dict get $sinks $clock]]]]
}

# ----------------------------------------------------------------------------
# Registers at the top's ports
# ----------------------------------------------------------------------------

# The first registers behind each input group and the last ones before each
# output group, with the offset of their mean late arrival from that of all
# the top's registers of the clock.
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            lappend found [get_full_name $clock_pin]
        }
    }
    lsort -unique $found
}

set group_format "%-10s %-14s %-9s %6s %8s %8s %8s %8s %8s %8s"
puts $report ""
puts $report [format $group_format ports group clock registers min mean max skew early offset]
foreach {group patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        error "clock report: port group $group ($patterns) matches no port"
    }
    set inputs  [lsearch -all -inline -not [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : ""}}] {}]
    set outputs [lsearch -all -inline -not [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : ""}}] {}]
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    set registers [register_clock_pins $pins]
    set shown 0
    foreach clock $clocks {
        set clocked [lsearch -all -inline -exact -not [lmap pin $registers { expr {[dict exists $sinks $clock $pin] ? $pin : ""}}] {}]
        if {[llength $clocked] == 0} continue
        set row [latency_row $clock $clocked]
        set offset [number [expr {[lindex $row 2] - [dict get $top_mean $clock]}]]
        puts $report [format $group_format port $group $clock {*}$row $offset]
        incr shown
    }
    if {$shown == 0} {
        puts $report [format $group_format port $group - 0 - - - - - -]
    }
}

# ----------------------------------------------------------------------------
# Partition clock pins and branches
# ----------------------------------------------------------------------------

# Each partition's clock pin is followed outward to the top's clock port.
# The arrival is taken at the partition's first cell, since the pin itself
# is not a timing node once the levels are linked flat.
proc net_driver {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        return [list pin [lindex $drivers 0]]
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] == 1} {
        return [list port [lindex $ports 0]]
    }
    error "clock report: net [get_full_name $net] has [llength $drivers] drivers"
}

set branch_format "%-10s %-9s %-10s %8s %8s %9s %8s %6s  %s"
puts $report ""
puts $report [format $branch_format branches instance source driver inside registers internal cells kinds]
foreach instance $instances {
    set clock_pins [get_pins -quiet $instance/[lindex $clocks 0]]
    if {[llength $clock_pins] != 1} {
        error "clock report: $instance has no pin [lindex $clocks 0]"
    }
    set inner_net [get_nets -quiet $instance/[lindex $clocks 0]]
    set inside [get_pins -quiet -of_objects $inner_net -filter "direction == input"]
    if {[llength $inside] == 0} {
        error "clock report: the clock net of $instance reaches no cell inside it"
    }
    set inside_arrival [tcl::mathfunc::max {*}[lmap pin $inside { number [get_property $pin arrival_max_rise] }]]

    lassign [net_driver [get_nets -of_objects [lindex $clock_pins 0]]] kind driver
    set driver_arrival -
    if {$kind eq "pin"} {
        set driver_arrival [number [get_property $driver arrival_max_rise]]
    }
    set chain {}
    set cells [dict create]
    while {$kind eq "pin"} {
        set cell [get_cells -of_objects $driver]
        set reference [get_property $cell ref_name]
        lappend chain [get_full_name $cell]
        dict incr cells $reference
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1 || [llength $chain] > 500} {
            error "clock report: the branch of $instance passes [get_full_name $cell] ($reference), which is no buffer"
        }
        lassign [net_driver [get_nets -of_objects [lindex $inputs 0]]] kind driver
    }
    set source [get_full_name $driver]

    set own [lsearch -all -inline -glob [dict keys [dict get $sinks [lindex $clocks 0]]] $instance/*]
    set row [latency_row [lindex $clocks 0] $own]
    set internal [number [expr {[lindex $row 2] - $inside_arrival}]]
    set summary [join [lmap {reference count} $cells { string cat "$count x $reference" }] ", "]
    puts $report [format $branch_format branch $instance $source $driver_arrival [number $inside_arrival] \
        [lindex $row 0] $internal [llength $chain] $summary]
    puts $report [format "%-10s %-9s %s" chain $instance [expr {[llength $chain] ? [join [lreverse $chain] " "] : "-"}]]
}

# ----------------------------------------------------------------------------
# Skew between registers that share paths
# ----------------------------------------------------------------------------

puts $report ""
foreach clock $clocks {
    puts $report "# report_clock_latency -clock $clock"
    with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -digits 3}
    puts $report [string trimright $text]
    foreach check {setup hold} {
        puts $report "# report_clock_skew -clock $clock -$check"
        with_output_to_variable text {report_clock_skew -clock [get_clocks $clock] -$check -digits 3}
        puts $report [string trimright $text]
    }
}

close $report
file rename -force $out_file.part $out_file
puts "clock report: $top $mode $corner written to $out_file"
