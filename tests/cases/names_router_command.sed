# The router's own noise setting written into a layout script again
s/^stage_settings$/set_signoff_parts -noise_cures 0/
