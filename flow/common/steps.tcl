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

# Every warning while the SDC is read (an object not found, a constraint that
# does nothing) is counted, so that the flow gate fails on it.
proc read_constraints {{mode func}} {
    sta::redirect_string_begin
    set failed [catch {read_sdc [need_file constraints/$::block_name/$mode.sdc]} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    set ::sdc_warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $text]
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
    set_extraction_rules_file [rc_rules $::env(CORNER_SLOW)]
}

# Slow corner with maximum RC, fast with minimum, typical with nominal
proc rc_rules {corner} {
    set rc [dict get [list $::env(CORNER_SLOW) max $::env(CORNER_TYPICAL) nom $::env(CORNER_FAST) min] $corner]
    need_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rc.calibre
}

proc spef_file {stage corner} {
    return $::block_dir/parasitics/${stage}_$corner.spef
}

# Extraction drops the router's patches from the database in memory, so it
# runs only after the stage is saved.
proc write_stage_parasitics {} {
    file mkdir $::block_dir/parasitics
    foreach corner [list $::env(CORNER_SLOW) $::env(CORNER_TYPICAL) $::env(CORNER_FAST)] {
        extract_parasitics -ext_model_file [rc_rules $corner]
        write_spef [spef_file $::stage $corner]
    }
}

# Each loaded corner takes the extraction of its own RC rules.
proc read_stage_parasitics {stage} {
    foreach corner $::corners {
        if {[llength $::corners] == 1} {
            read_spef [need_file [spef_file $stage $corner]]
        } else {
            read_spef -corner $corner [need_file [spef_file $stage $corner]]
        }
    }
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
# Changes of an ECO
# ----------------------------------------------------------------------------

# Master and place of every instance, and the pins of every net, so that the
# nets an edit touched can be found and routed again.
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    list $insts $nets
}

proc touched_nets {before} {
    lassign $before insts nets
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $insts $name] && [dict get $insts $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            dict set touched $name $net
        }
    }
    dict values $touched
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
    puts $summary "[report_design_checks]"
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

# ----------------------------------------------------------------------------
# Design checks of the flow gate
# ----------------------------------------------------------------------------

proc report_design_checks {} {
    set lines [list [format "sdc_warnings     %s" [expr {[info exists ::sdc_warnings] ? $::sdc_warnings : "unread"}]]]

    # Endpoints are judged as the functional SDC has them, with scan off.
    set scan [expr {[info exists ::scan_chains] && $::scan_chains > 0}]
    if {$scan} {
        set_case_analysis 0 [get_ports scan_en]
    }
    sta::redirect_string_begin
    set clean [check_setup -verbose -unconstrained_endpoints]
    set text [sta::redirect_string_end]
    if {$scan} {
        unset_case_analysis [get_ports scan_en]
    }
    set unconstrained [expr {$clean ? 0 : [regexp -all -line {^  \S} $text]}]
    if {!$clean && $unconstrained == 0} {
        set unconstrained "unparsed"
    }
    lappend lines [format "unconstrained    %s" $unconstrained]

    set block [ord::get_db_block]
    set unconnected_supply 0
    set illegal_macros 0
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr unconnected_supply
            }
        }
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
                    || [$inst getOrient] ni {R0 MX MY R180}} {
                incr illegal_macros
            }
        }
    }
    lappend lines [format "unconnected_supply %d" $unconnected_supply]
    lappend lines [format "illegal_macros   %d" $illegal_macros]

    # Routed stages only
    if {[file exists $::report_dir/$::stage.drc.rpt]} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getITermCount] + [$net getBTermCount] < 2} continue
            if {[$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        set drc [regexp -all -line {^\s*violation type} [read [open $::report_dir/$::stage.drc.rpt]]]
        lappend lines [format "unrouted_nets    %d" $unrouted]
        lappend lines [format "drc_violations   %d" $drc]
        lappend lines [format "antenna_violations %d" [check_antennas -report_file $::report_dir/$::stage.antenna.rpt]]
    }
    join $lines "\n"
}
