# ----------------------------------------------------------------------------
# mutant_bank5_read.sed    bank 5's read data with one bit stuck
# ----------------------------------------------------------------------------

# The testbench must fail this RTL: bit 40 of every word read from bank 5
# (row 2w, pixel 23) reads as 1, in the lane's score and in the reference
# window alike, while banks 0 to 4 read as they should.
/^  jb2_sram_1p512x64 u_bank ($/i\
\  logic [63:0] bank_rdata;\
\  assign rdata = bank_rdata | (64'(LANE == 5) << 40);\

/^  jb2_sram_1p512x64 u_bank ($/,/);$/ s/\.rdata     (rdata),/.rdata     (bank_rdata),/
