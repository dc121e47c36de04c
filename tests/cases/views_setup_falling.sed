# ----------------------------------------------------------------------------
# views_setup_falling.sed    slow model with falling-edge setup checks
# ----------------------------------------------------------------------------
# fails with: 0 setup_rising arcs from comp_clk
s/timing_type : setup_rising;/timing_type : setup_falling;/
