# ----------------------------------------------------------------------------
# reads_bound_valid.sed    skip that ignores the bound's valid bit
# ----------------------------------------------------------------------------

s/sum_over    <= bound_valid \& (accumulated_next > bound_score);/sum_over    <= (accumulated_next > bound_score);/
