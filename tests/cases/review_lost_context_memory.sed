# ----------------------------------------------------------------------------
# review_lost_context_memory.sed    u_ctx2 renamed, strip 5 gone
# ----------------------------------------------------------------------------
# on def

# Without u_ctx2 the review script finds no SRAM for strip 5 and must stop.
s/u_core\.u_coding\.u_context\.u_ctx2\.u_sram /u_core.u_coding.u_context.u_ctx9.u_sram /
