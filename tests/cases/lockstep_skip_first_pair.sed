# ----------------------------------------------------------------------------
# lockstep_skip_first_pair.sed    lane 5 skips from the first pair
# ----------------------------------------------------------------------------

# The lockstep check must fail this RTL. Once the search has a bound, lane 5
# reads no pair of any symbol, so its counts are forced to 0 and its symbols
# score as exact matches.
s/^  assign word_used  = ~(sum_over & (scan_word\[3:2\] != 2'd0));$/  assign word_used  = ~(sum_over \& (scan_word[3:2] != 2'd0)) \& ~((LANE == 5) \& bound_valid);/
