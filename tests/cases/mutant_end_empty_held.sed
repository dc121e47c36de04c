s/assign byte_empty = decoder_phase != DECODER_OFF \& ~held_valid;/assign byte_empty = decoder_phase != DECODER_OFF;/
