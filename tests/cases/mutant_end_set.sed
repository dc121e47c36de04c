s/end else if (end_waiting \& byte_empty) begin/end else if (1'b0) begin/
