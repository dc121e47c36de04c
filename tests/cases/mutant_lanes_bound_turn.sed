# ----------------------------------------------------------------------------
# mutant_lanes_bound_turn.sed    bound takes lanes 0 and 1 only
# ----------------------------------------------------------------------------

# Bit 1 of the lane counter's increment is held at 0, as in survivor 24 of
# sign-off's draw, so the counter steps 0, 1, 0.
s/? '0 : bound_lane + 1'b1;/? '0 : (bound_lane + 1'b1) \& LANE_BITS'(5);/
