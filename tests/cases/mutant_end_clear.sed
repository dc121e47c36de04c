s/end else if (mq_decode_stop) begin/end else if (1'b0) begin/
