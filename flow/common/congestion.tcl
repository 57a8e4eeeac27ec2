# ============================================================================
# congestion.tcl : trial global route of a placed stage
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(CONGESTION_FROM)
set_layers
set_route_adjustments
global_route -allow_congestion -congestion_report_file $report_dir/$::env(CONGESTION_FROM).congestion.rpt -verbose
