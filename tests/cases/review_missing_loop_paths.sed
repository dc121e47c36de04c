# ----------------------------------------------------------------------------
# review_missing_loop_paths.sed    no path found for a loop group
# ----------------------------------------------------------------------------
# on timing

# A group that the timer matched to no path is written as missing.
s/^loop next_context_to_ctx2_port_a .*/loop next_context_to_ctx2_port_a missing/
