# ----------------------------------------------------------------------------
# review_garbled_congestion.sed    one gcell's usage no longer readable
# ----------------------------------------------------------------------------
# on route

# A gcell entry that cannot be read must stop the script rather than be
# left out of the crossing counts.
0,/usage:/s/usage:/used:/
