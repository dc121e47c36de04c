# ----------------------------------------------------------------------------
# phases_queue_never_full.sed    both stream queues never report full
# ----------------------------------------------------------------------------

# The phase sweep must fail this RTL: a queue that has taken 256 words goes
# on taking words over the oldest unread ones, which the mixed run reaches
# when it fills both queues.
s/^  assign full        = wr_gray == .*;$/  assign full        = 1'b0;/
