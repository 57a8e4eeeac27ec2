# ============================================================================
# steps.tcl : procedures common to the flow stages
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
        error "$path is missing"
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
    read_sdc [need_file constraints/$::block_name/$mode.sdc]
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

# The functional SDC holds scan_en at 0, which would leave the scan_en tree
# unbuffered and the shift paths without hold repair. The stages that repair
# lift that case analysis.
proc free_scan_enable {} {
    if {$::scan_chains > 0} {
        unset_case_analysis [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------

# Wire estimates follow the kit's extraction rules at maximum RC, the ones
# that sign-off extracts the slow corner with.
proc set_layers {} {
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file [need_file $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre]
}

# Lower layers keep more room for pin access, which halves the detailed
# routing time on sky130.
proc set_route_adjustments {} {
    foreach {layer adjustment} $::route_adjustment {
        if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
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
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set taps 0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] eq $::tap_cell} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]
    join [list \
        [format "cells            %d" $cells] \
        [format "cell_area_um2    %.1f" $cell_area] \
        [format "tap_cells        %d" $taps] \
        [format "core_um          %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
        [format "die_um           %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
        [format "core_area_um2    %.1f" $core_area] \
        [format "utilization_pct  %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]] "\n"
}
