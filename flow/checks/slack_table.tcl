# ============================================================================
# slack_table.tcl : flat timing summaries against zero slack
# ============================================================================

# Arguments: the summary file of every mode and corner that must be there.
set summaries $argv

puts [format "%-8s %-6s %10s %12s %10s %12s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" verdict]
set failures 0
foreach summary $summaries {
    set name [file rootname [file rootname [file tail $summary]]]
    if {![file exists $summary]} {
        puts "FAIL   $name: no summary, so the run did not finish"
        incr failures
        continue
    }
    set fields [regexp -inline -all {\S+} [read [open $summary]]]
    if {[llength $fields] != 6} {
        puts "FAIL   $name: summary cannot be read: $fields"
        incr failures
        continue
    }
    lassign $fields mode corner setup_wns setup_tns hold_wns hold_tns
    set numbers [list $setup_wns $setup_tns $hold_wns $hold_tns]
    set readable [expr {[llength [lsearch -all -not -regexp $numbers {^-?[0-9]+\.[0-9]+$}]] == 0}]
    set passed [expr {$readable && $setup_wns >= 0 && $hold_wns >= 0}]
    if {!$passed} {
        incr failures
    }
    puts [format "%-8s %-6s %10s %12s %10s %12s  %s" $mode $corner {*}$numbers [expr {$passed ? "PASS" : "FAIL"}]]
}

puts [expr {$failures ? "flat timing: $failures of [llength $summaries] failed" : "flat timing: passed"}]
exit [expr {$failures ? 1 : 0}]
