# ----------------------------------------------------------------------------
# views_setup_falling.sed    slow model with falling-edge setup checks
# ----------------------------------------------------------------------------
# fails with: the model lacks comp_data[0] setup_rising rise_constraint from comp_clk
s/timing_type : setup_rising;/timing_type : setup_falling;/
