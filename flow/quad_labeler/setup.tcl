# ============================================================================
# setup.tcl : layout settings of the quadrant labeler
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_utilization 0.60
set core_margin_x    5.52
set core_margin_y    5.44

# ----------------------------------------------------------------------------
# Layers and pins
# ----------------------------------------------------------------------------

set max_layer        met4
set pin_layer_v      met2
set pin_layer_h      met3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every output drives a band wire of up to 0.82 pF, so its buffer stays at
# the pin.
set lock_port_buffers 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The registers behind one clock gate can lie far apart, and a leaf buffer
# that gathered them over 280 um gave a 150 ps edge at the typical corner,
# the sign-off limit. Leaves are held to a 120 um span.
set clock_tree_args  {-sink_clustering_max_diameter 120}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      [package_value SCAN_QUAD_CHAINS]
