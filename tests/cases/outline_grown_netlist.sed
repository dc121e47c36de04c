# Every unit inverter becomes the largest one: on the 2,341 of the six-lane
# netlist about 68,000 um2 more cells, which at 52% would need a core eight
# rows taller than the frozen one
s/^\( *\)sg13g2_inv_1 /\1sg13g2_inv_16 /
