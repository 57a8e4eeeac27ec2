# ============================================================================
# steps.tcl : procedures shared by the flow stages
# ============================================================================

proc liberty_file {corner} {
    set path "$::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib"
    if {![file exists $path]} {
        error "Liberty file $path is missing"
    }
    return $path
}

proc need_file {path} {
    if {![file exists $path]} {
        error "$path is missing; build the stage before $::stage first"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {previous} {
    read_db [need_file $::block_dir/$previous.odb]
}

proc read_constraints {{mode func}} {
    read_sdc [need_file constraints/$::block/$mode.sdc]
}

# The database is written last, so that a stage that stops early leaves no
# database that make would take as finished.
proc save_stage {} {
    set base $::block_dir/$::stage
    write_def $base.def
    write_verilog $base.v
    write_sdc $base.sdc
    write_db $base.odb
}

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------

proc set_layers {} {
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------

proc package_value {name} {
    set text [read [open rtl/cct_pkg.sv]]
    if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
        error "rtl/cct_pkg.sv has no integer $name"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {} {
    set base $::report_dir/$::stage
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $base.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 3 > $base.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt
    set summary [open $base.summary.rpt w]
    puts $summary "stage            $::stage"
    puts $summary "setup_wns_ns     [format %.3f [sta::worst_slack -max]]"
    puts $summary "setup_tns_ns     [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ns      [format %.3f [sta::worst_slack -min]]"
    puts $summary "hold_tns_ns      [format %.3f [sta::total_negative_slack -min]]"
    puts $summary "[report_cell_area]"
    close $summary
    puts [read [open $base.summary.rpt]]
}

proc report_cell_area {} {
    set cells 0
    set area 0.0
    set taps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        if {[$master getName] eq $::tap_cell} {
            incr taps
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    format "cells            %d\ncell_area_um2    %.1f\ntap_cells        %d\ncore_area_um2    %.1f\nutilization_pct  %.1f" \
        $cells $area $taps $core_area [expr {100.0 * $area / $core_area}]
}
