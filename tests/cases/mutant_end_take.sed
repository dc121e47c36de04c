s/assign take_byte = refill \& ~ones \&/assign take_byte = refill \& ~marker \&/
