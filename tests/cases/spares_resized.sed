# One spare gate swapped for a stronger one: the spare check must fail on it
/^ *- spare_coder_0_nand2_1_2 /s/sg13g2_nand2_1 /sg13g2_nand2_2 /
