s/REVISION        = 16'h0001;/REVISION        = 16'h0000;/
