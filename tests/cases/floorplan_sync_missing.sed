# ----------------------------------------------------------------------------
# floorplan_sync_missing.sed    datapath reset synchronizer renamed away
# ----------------------------------------------------------------------------

# With its module renamed, u_resets.u_sync_core_dp no longer matches the
# synchronizer names, so the floorplan check must find one synchronizer of
# its list missing.
s/u_resets\.u_sync_core_dp\./u_resets.u_core_dp_release./g
