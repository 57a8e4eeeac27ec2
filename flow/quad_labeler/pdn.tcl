# ============================================================================
# pdn.tcl : quadrant labeler rails and met4 supply straps
# ============================================================================

# The met4 straps are the partition's supply pins, which the top's met5
# straps cross. A 40.48 um pitch (44 met4 tracks) keeps the rail drop between
# straps far below the partition's share of the drop limit.
define_pdn_grid -name core -voltage_domains CORE -pins met4

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 40.48 -offset 20.24
add_pdn_connect -grid core -layers {met1 met4}
