# Router hooks of the layout flow

# Bound the clock tree's skew, which the tree builder would otherwise spend
# on setup paths
proc pnr_tree_options {} {
  return {-max_skew 40}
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
