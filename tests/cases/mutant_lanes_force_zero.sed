# ----------------------------------------------------------------------------
# mutant_lanes_force_zero.sed    odd row of a skipped pair not zeroed
# ----------------------------------------------------------------------------

s/count_odd  <= skip_mark\[1\] ? '0 : popcount32/count_odd  <= popcount32/
