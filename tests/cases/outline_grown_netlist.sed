# Every unit inverter becomes the largest one: about 121,000 um2 more cells
# than the synthesized netlist, which at 52% would need a core four rows
# taller than the frozen one
s/^\( *\)sg13g2_inv_1 /\1sg13g2_inv_16 /
