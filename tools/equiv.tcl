# ============================================================================
# equiv.tcl : equivalence of a layout netlist with the RTL
# ============================================================================

set top        $::env(EQUIV_TOP)
set netlist    $::env(EQUIV_NETLIST)
set lib        "$::env(LIB_DIR)/sky130_fd_sc_hd__$::env(CORNER_SLOW).lib"
set removed    $::env(EQUIV_REMOVE)
set held       $::env(EQUIV_HOLD)
set clocks     $::env(EQUIV_CLOCKS)

# Macros and hardened partitions are compared at their pins, as black boxes
# whose ports come from their Liberty views or RTL.
set block_libs [lmap file [expr {[info exists ::env(EQUIV_LIBS)] ? $::env(EQUIV_LIBS) : ""}] { exec realpath $file }]
set boxes      [expr {[info exists ::env(EQUIV_BLACKBOX)] ? $::env(EQUIV_BLACKBOX) : ""}]

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
file mkdir $::env(EQUIV_DIR)/in
set work [exec realpath $::env(EQUIV_DIR)]
set stages $work/in/stages

foreach input [list $netlist $lib $stages/hints.lec {*}$::env(EQUIV_RTL) {*}$block_libs] {
    if {![file exists $input]} {
        puts stderr "error: equivalence input $input is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

set removals {}
foreach port $removed {
    lappend removals --remove-port $port
}
set lib_args {}
foreach block_lib $block_libs {
    lappend lib_args --lib $block_lib
}
set box_args {}
foreach box $boxes {
    lappend box_args --blackbox $box
}
exec gatesyn ref --top $top --lib $lib {*}$lib_args {*}$box_args -o $work/in/ref.v --findings $work/findings.txt \
    {*}$removals -y $::env(EQUIV_RTL_DIR) {*}$::env(EQUIV_RTL) >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Netlist without the ports that the RTL only ties
# ----------------------------------------------------------------------------

# Scan outputs are driven by the chains in the layout and tied low in the
# RTL, so both sides drop them and the remaining ports are compared.
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed {
    regsub "\\s*\\m$port,|,\\s*\\m${port}(?=\\)\$)" $header {} header
    regsub -line "^(\\s*)output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;" $body "\\1wire \\2$port;" body
}
set copy [open $work/in/net.v w]
puts -nonewline $copy $header$body
close $copy

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The RTL leaves some values open (a table read past its end), which the
# netlist may fill as it likes, so an x of the reference is a don't-care.
set constants [join [lmap {name value} [split [string map {= " "} $held]] { string cat "$name: $value" }] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file [list $lib {*}$block_libs] { string cat "'$file'" }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks { string cat "'$clock'" }] {, }]\]"
puts $job "constants: {$constants}"

# With two clocks the checker's control rule cannot hold, so it is turned
# off, and glitches and crossings are left to the crossing checks.
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "ignored_cells: \[[join [lmap cell $::env(EQUIV_IGNORE) { string cat "'$cell'" }] {, }]\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. A fault can also end as 2, no answer.
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "error: the equivalence check of $top ended with $code"
    exit 1
}
puts "equivalence: $netlist is proved equal to the RTL of $top"
