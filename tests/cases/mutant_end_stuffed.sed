s/assign stuffed = previous_ff \& ~ones \&/assign stuffed = previous_ff \& ~marker \&/
