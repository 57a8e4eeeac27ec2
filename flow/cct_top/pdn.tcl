# ============================================================================
# pdn.tcl : cct_top power grid over SRAMs and partitions
# ============================================================================

add_global_connection -net VDD -inst_pattern {^u_quad[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_quad[0-3]$} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met4 straps stop at every macro and partition, while met5 straps run across
# them. The partitions' met4 straps and the SRAMs' met4 rings are therefore
# joined from met5 alone.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAMs and partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name srams -voltage_domains CORE -macro -grid_over_boundary \
    -cells [list $store_sram $queue_sram] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {met4 met5}

define_pdn_grid -name partitions -voltage_domains CORE -macro -grid_over_boundary \
    -cells quad_labeler -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {met4 met5}
