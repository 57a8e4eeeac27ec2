# ============================================================================
# pdn.tcl : supply connections and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source flow/$block_name/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
