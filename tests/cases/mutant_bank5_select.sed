# ----------------------------------------------------------------------------
# mutant_bank5_select.sed    lane 5's result left out of the reduction
# ----------------------------------------------------------------------------

# The testbench must fail this RTL: the reduction reads lane 5's best
# candidate as never valid, so a component that only bank 5 can match goes
# unmatched.
s/^        lane_valid     = lane_best_valid\[lane\];$/        lane_valid     = lane_best_valid[lane] \& (lane != 5);/
