# ============================================================================
# view_corners.tcl : clock-to-output of timing views in corner order
# ============================================================================

# Arguments: the slow, typical and fast Liberty views of one block. Every
# output with a clock arc must be quicker at the typical corner than at the
# slow one, and quicker again at the fast one. A view written with several
# corners loaded carries the slow figures into the others.
lassign $argv slow typical fast

# Largest clock-to-output of each output pin, at the table's first entry
proc clock_to_output {path} {
    if {![file readable $path]} {
        error "view corners: $path cannot be read"
    }
    set delays [dict create]
    set pin ""
    set clocked 0
    set table 0
    set source [open $path]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set clocked 0
        } elseif {[regexp {timing_type\s*:\s*"?(rising_edge|falling_edge)"?} $line]} {
            set clocked 1
        } elseif {[regexp {timing_type\s*:} $line]} {
            set clocked 0
        } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set table 1
        } elseif {$table && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> delay]} {
            set table 0
            if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
                dict set delays $pin $delay
            }
        }
    }
    close $source
    return $delays
}

set slow_delays    [clock_to_output $slow]
set typical_delays [clock_to_output $typical]
set fast_delays    [clock_to_output $fast]

set checked 0
set wrong {}
set least_margin ""
dict for {pin slow_delay} $slow_delays {
    if {![dict exists $typical_delays $pin] || ![dict exists $fast_delays $pin]} {
        lappend wrong "$pin (missing)"
        continue
    }
    set typical_delay [dict get $typical_delays $pin]
    set fast_delay    [dict get $fast_delays $pin]
    incr checked
    if {!($fast_delay < $typical_delay && $typical_delay < $slow_delay)} {
        lappend wrong "$pin ($slow_delay, $typical_delay, $fast_delay)"
    }
    set margin [expr {$slow_delay - $fast_delay}]
    if {$least_margin eq "" || $margin < [lindex $least_margin 1]} {
        set least_margin [list $pin $margin $slow_delay $fast_delay]
    }
}

set passed [expr {$checked > 0 && [llength $wrong] == 0}]
puts [string trimright [format "%-5s %-14s %d clocked outputs of [file tail $slow], %d out of corner order %s" \
    [expr {$passed ? "PASS" : "FAIL"}] view_corners $checked [llength $wrong] [lrange $wrong 0 3]]]
if {$least_margin ne ""} {
    lassign $least_margin pin margin slow_delay fast_delay
    puts [format "      least spread at %s: %.3f ns slow, %.3f ns fast" $pin $slow_delay $fast_delay]
}
exit [expr {$passed ? 0 : 1}]
