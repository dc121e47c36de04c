# One spare gate moved far along its row: the spare check must fail on it
/^ *- spare_coder_0_nand2_1_2 /s/( \([0-9]*\) /( 1\1 /
