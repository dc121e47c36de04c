# ----------------------------------------------------------------------------
# mutant_lanes_word_early.sed    lane skips from the second row pair on
# ----------------------------------------------------------------------------

# Before the fifth pair the lane's sum can still be the last symbol's, so a
# symbol can be skipped on a score that is not its own.
s/assign word_used  = ~(sum_over \& (scan_word\[3:2\] != 2'd0));/assign word_used  = ~(sum_over \& (scan_word != 4'd0));/
