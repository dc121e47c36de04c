# ----------------------------------------------------------------------------
# mutant_lanes_word_late.sed    lane skips from the ninth row pair on
# ----------------------------------------------------------------------------

# Every score stays right, and the bank reads four more pairs of each lost
# symbol.
s/assign word_used  = ~(sum_over \& (scan_word\[3:2\] != 2'd0));/assign word_used  = ~(sum_over \& scan_word[3]);/
