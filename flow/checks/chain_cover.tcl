# ============================================================================
# chain_cover.tcl : every flop of a level on a scan chain
# ============================================================================

# Arguments: level, its netlist, its chain map, then the chain maps of the
# other levels, whose lengths join the spread.
lassign $argv level netlist chain_map
set other_maps [lrange $argv 3 end]

set chain_spread_max 0.10

# Flops that the specification names, by instance prefix
set groups [dict create cct_top {collar u_collar_ pass_through u_wave_stage}]

set failures 0

proc verdict {item passed figure} {
    puts [string trimright [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]]
    if {!$passed} {
        incr ::failures
    }
}

proc read_map {path level} {
    if {![file readable $path]} {
        error "chain cover: chain map $path cannot be read"
    }
    set fields [regexp -inline -all {\S+} [read [open $path]]]
    if {[lindex $fields 0] ne $level || [llength $fields] < 2} {
        error "chain cover: $path is not a chain map of $level"
    }
    lrange $fields 1 end
}

# ----------------------------------------------------------------------------
# Flops of the netlist
# ----------------------------------------------------------------------------

set flops 0
set scan_flops 0
set plain {}
set group_count [dict create]
set group_plain [dict create]
set level_groups [expr {[dict exists $groups $level] ? [dict get $groups $level] : {}}]
dict for {group prefix} $level_groups {
    dict set group_count $group 0
    dict set group_plain $group {}
}

set source [open $netlist]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*sky130_fd_sc_hd__([a-z0-9]+)_[0-9]+\s+\\?(\S+)} $line -> cell instance]} continue
    if {![regexp {^(s|se|e)?df} $cell]} continue
    incr flops
    set scan [regexp {^se?df} $cell]
    if {$scan} {
        incr scan_flops
    } else {
        lappend plain $instance
    }
    dict for {group prefix} $level_groups {
        if {[string match $prefix* $instance]} {
            dict incr group_count $group
            if {!$scan} {
                dict lappend group_plain $group $instance
            }
        }
    }
}
close $source

verdict scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops flops, $scan_flops scan flops, [llength $plain] without scan [lrange $plain 0 3]"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each flop's scan input has one driver, so the traced chains are disjoint,
# and lengths that add up to the scan flops put every one of them on a chain.
set lengths [read_map $chain_map $level]
set on_chains [tcl::mathop::+ {*}$lengths]
verdict on_chains [expr {$on_chains == $scan_flops}] \
    "[llength $lengths] chains hold $on_chains flops of $scan_flops"

dict for {group prefix} $level_groups {
    set count [dict get $group_count $group]
    set missing [dict get $group_plain $group]
    verdict $group [expr {$count > 0 && [llength $missing] == 0 && $on_chains == $scan_flops}] \
        "$count flops ($prefix*), [llength $missing] without scan [lrange $missing 0 3]"
}

set all_lengths $lengths
foreach path $other_maps {
    set other_level [lindex [regexp -inline -all {\S+} [read [open $path]]] 0]
    lappend all_lengths {*}[read_map $path $other_level]
}
set longest  [tcl::mathfunc::max {*}$all_lengths]
set shortest [tcl::mathfunc::min {*}$all_lengths]
set spread   [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
set figure   [format "%d chains of %d to %d flops, spread %.1f%% (at most %.0f%%)" \
    [llength $all_lengths] $shortest $longest [expr {100 * $spread}] [expr {100 * $chain_spread_max}]]

# A spread that signoff/pending lists is open, not failed, and a listed
# spread that is met fails, so that its row goes.
set pending_key "${level}_chain_cover_spread"
set listed 0
if {[file readable signoff/pending]} {
    foreach line [split [read [open signoff/pending]] "\n"] {
        if {[lindex [regexp -inline -all {\S+} $line] 0] eq $pending_key} {
            set listed 1
        }
    }
}
set spread_met [expr {$spread <= $chain_spread_max}]
if {!$spread_met && $listed} {
    puts [string trimright [format "%-5s %-14s %s" OPEN spread "$figure, listed as $pending_key"]]
} elseif {$spread_met && $listed} {
    verdict spread 0 "$figure, met, so the row $pending_key in signoff/pending must go"
} else {
    verdict spread $spread_met $figure
}

puts [expr {$failures ? "chain cover $level: $failures failed" : "chain cover $level: passed"}]
exit [expr {$failures ? 1 : 0}]
