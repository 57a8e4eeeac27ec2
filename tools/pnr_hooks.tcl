# ============================================================================
# pnr_hooks.tcl : steps that laypnr does with commands of its own
# ============================================================================

# The layout scripts keep to OpenROAD's commands and call these procedures
# only where they are defined (tools/tools.mk names this file in PNR_HOOKS).
# A flow run with another place-and-route tool leaves PNR_HOOKS empty, and
# the scripts then take their own OpenROAD steps.

# Repair of a routed database on its extracted wires, in rounds: each round
# repairs setup, hold and the slew and capacitance limits, routes the changed
# nets, repairs their antennas, extracts again and is undone where it lost
# more than it gained. Late long nets are first routed again on faster
# layers. The extraction takes the rules of the given file.
#   hold_margin   hold slack to aim for (ns)
#   setup_args    options of the setup repair
#   design_args   options of the slew and capacitance repair
#   route_args    options of the detailed router
#   rules         extraction rules file
proc tool_routed_repair {hold_margin setup_args design_args route_args rules} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args $setup_args \
        -design_args $design_args \
        -route_args $route_args \
        -all_gains
}
