# ----------------------------------------------------------------------------
# review_lost_loop_group.sed    context loop group dropped from the timing
# ----------------------------------------------------------------------------
# on timing

# The report must name every group of the loop, so a lost group stops it.
/^loop state_to_ctx1_port_b /d
