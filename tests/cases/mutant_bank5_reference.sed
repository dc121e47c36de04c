# ----------------------------------------------------------------------------
# mutant_bank5_reference.sed    bank 4's word in bank 5's reference reads
# ----------------------------------------------------------------------------

# The testbench must fail this RTL: a reference read of bank 5 returns the
# word that bank 4 puts out in that cycle, so a refinement against a bank 5
# symbol is coded against the wrong reference window.
s/^        ref_word = lane_rdata\[lane\];$/        ref_word = lane_rdata[(lane == 5) ? 4 : lane];/
