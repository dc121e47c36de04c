# ----------------------------------------------------------------------------
# context_write_late.sed    context write-back one cycle late
# ----------------------------------------------------------------------------

# The context simulation must fail this RTL: the new state and its write
# enable pass through a register, so the write lands in cycle 3 at the edge
# of the next decision's read, which then takes the old state.
/^  assign wr_mask = /i\
\  logic       late_en;\
\  logic [7:0] late_state;\
\
\  always_ff @(posedge clk) begin\
\    late_en    <= wr_en;\
\    late_state <= wr_state;\
\  end\

s/{4{wr_state}}/{4{late_state}}/
s/(wr_en & decide_memory/(late_en \& decide_memory/
