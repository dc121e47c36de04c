# ----------------------------------------------------------------------------
# mutant_lanes_bound_clear.sed    bound kept across search windows
# ----------------------------------------------------------------------------

/^      if (scan_window) begin$/{
N
s/^      if (scan_window) begin\n        bound_valid <= 1'b0;/      if (1'b0) begin\n        bound_valid <= 1'b0;/
}
