# ----------------------------------------------------------------------------
# reads_compare.sed    symbol skipped at a sum equal to the bound
# ----------------------------------------------------------------------------

s/sum_over    <= bound_valid \& (accumulated_next > bound_score);/sum_over    <= bound_valid \& (accumulated_next >= bound_score);/
