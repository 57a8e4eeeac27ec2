# ============================================================================
# route.tcl : cct_top clock arrival report before routing
# ============================================================================

# The SRAM clock pins and the partitions' registers must be clocked with the
# top's own registers. The arrivals after the tree are written out here, with
# each partition's internal latency taken from its timing view, so that a
# tree that clocks the macros apart shows before the long routing steps.

# Arrivals with placement wires; with none, they read 4 ns short.
estimate_parasitics -placement

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set register_arrivals {}
set sram_arrivals     {}
set quad_arrivals     {}
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || "clk_core" ni [get_property $clocks full_name]} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list $store_sram $queue_sram]} {
        foreach name {clk0 clk1} {
            lappend sram_arrivals [list [$inst getName]/$name [get_property [get_pins [$inst getName]/$name] arrival_max_rise]]
        }
    } elseif {$master eq "quad_labeler"} {
        lappend quad_arrivals [list [$inst getName]/clk_core [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise]]
    }
}

set corner       [lindex $corners 0]
set quad_latency [view_latency $corner]
set registers    [lsort -real $register_arrivals]
set register_mean [mean $registers]

set report [open $report_dir/route.clock_arrivals.rpt w]
puts $report [format "corner                  %s" $corner]
puts $report [format "registers               %d" [llength $registers]]
puts $report [format "register arrival (ns)   min %.3f  mean %.3f  max %.3f" \
    [lindex $registers 0] $register_mean [lindex $registers end]]
puts $report [format "partition view latency  %.3f ns" $quad_latency]
puts $report ""
puts $report [format "%-52s %9s %9s" pin "arrival" "vs mean"]
foreach entry $sram_arrivals {
    lassign $entry pin arrival
    puts $report [format "%-52s %9.3f %+9.3f" $pin $arrival [expr {$arrival - $register_mean}]]
}
foreach entry $quad_arrivals {
    lassign $entry pin arrival
    set inside [expr {$arrival + $quad_latency}]
    puts $report [format "%-52s %9.3f %+9.3f  (registers inside at %.3f)" $pin $arrival \
        [expr {$inside - $register_mean}] $inside]
}
close $report
puts [read [open $report_dir/route.clock_arrivals.rpt]]
