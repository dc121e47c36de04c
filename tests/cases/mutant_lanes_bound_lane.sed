# ----------------------------------------------------------------------------
# mutant_lanes_bound_lane.sed    bound never takes lane 5's best
# ----------------------------------------------------------------------------

s/bound_lane <= (bound_lane == LANE_BITS'(N_LANES - 1))/bound_lane <= (bound_lane == LANE_BITS'(N_LANES - 2))/
