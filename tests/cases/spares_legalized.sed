# One spare left to the legalizer instead of FIRM: the spare check must fail on it
/^ *- spare_coder_0_nand2_1_2 /s/+ FIXED/+ PLACED/
