# ----------------------------------------------------------------------------
# mutant_bank5_size.sed    bank 4's size table in bank 5's lookups
# ----------------------------------------------------------------------------

# The testbench must fail this RTL: a size lookup of a bank 5 symbol returns
# the width of bank 4's entry in the same slot, which a decoded unrefined
# instance takes as its own.
s/^        lookup_width_m1  = lane_lookup_width_m1\[lane\];$/        lookup_width_m1  = lane_lookup_width_m1[(lane == 5) ? 4 : lane];/
