# ----------------------------------------------------------------------------
# mutant_lanes_sum_valid.sed    lane compares with a cleared bound
# ----------------------------------------------------------------------------

# After a search window the bound register still holds the last search's
# score, so a lane skips on a bound that no longer stands.
s/sum_over    <= bound_valid \& (accumulated_next > bound_score);/sum_over    <= accumulated_next > bound_score;/
