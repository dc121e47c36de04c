s/^class lanes .*/class lanes missing/
