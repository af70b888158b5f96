# Router hooks of the layout flow

# Bound the clock tree's skew, which the tree builder would otherwise spend
# on setup paths. Bound the slew at register clock pins at SS too, since a
# gated leaf of nine registers spread over 60 um reached 72.9 ps at TT in
# sign-off, against its 60 ps limit.
proc pnr_tree_options {} {
  return {-max_skew 40 -max_sink_slew 75}
}

# Time a gate's inputs one at a time, as sign-off's timer does. The
# router's default times inputs that carry one signal as switching
# together, which read setup up to 16 ps below sign-off on the R6 layout.
proc pnr_time_as_signoff {} {
  set_joint_inputs 0
}

# Count opens and dead ends in the routed metal
proc pnr_check_wiring {} {
  return [check_wiring]
}

# Check the routing as it stands against the rules, routing nothing
proc pnr_check_routing {report} {
  detailed_route -check_only -output_drc $report
}

# Repair setup on global routes in steps that change a few cells each. By
# default the repair sizes every cell for slack and area, which on run R20's
# build F2 changed 14,773 cells and added 58 um2 for nine failing ends.
proc pnr_route_repair_options {} {
  return {-few_cells}
}
