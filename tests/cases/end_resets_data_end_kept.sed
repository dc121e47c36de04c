/if (!dp_rst_n) begin/{n;s/data_end <= 1'b0;/data_end <= data_end;/;}
