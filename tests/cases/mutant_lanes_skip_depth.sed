# ----------------------------------------------------------------------------
# mutant_lanes_skip_depth.sed    skip mark one cycle early
# ----------------------------------------------------------------------------

# The zero lands on the pair before each skipped one, and the last skipped
# pair counts the stale read data.
s/count_even <= skip_mark\[1\] ?/count_even <= skip_mark[0] ?/
s/count_odd  <= skip_mark\[1\] ?/count_odd  <= skip_mark[0] ?/
