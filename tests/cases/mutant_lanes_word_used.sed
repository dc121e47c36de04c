# ----------------------------------------------------------------------------
# mutant_lanes_word_used.sed    bank read for every pair again
# ----------------------------------------------------------------------------

# Counts of lost symbols are still forced to 0, so every score and output
# stays right and only the saving is lost.
s/assign bank_en    = ref_select | bank_wr_en | (scan_read \& active \& word_used);/assign bank_en    = ref_select | bank_wr_en | (scan_read \& active);/
