# ----------------------------------------------------------------------------
# mutant_lanes_bound_update.sed    bound keeps the highest best
# ----------------------------------------------------------------------------

s/(lane_best_score\[bound_lane\] < bound_score)/(lane_best_score[bound_lane] > bound_score)/
