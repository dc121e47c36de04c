# ----------------------------------------------------------------------------
# reads_bound_frozen.sed    bound never takes a lane's best
# ----------------------------------------------------------------------------

s/end else if (lane_best_valid\[bound_lane\] \& /end else if (1'b0 \& lane_best_valid[bound_lane] \& /
