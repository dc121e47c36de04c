# Lane banks' added energy below their gap
s/^\(macro_mw\.RM_IHPSG13_1P_512x64_c2_bm_bist *= *\).*/\10.05/
