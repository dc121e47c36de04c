# ----------------------------------------------------------------------------
# floorplan_third_sram_in_strip.sed    u_inq moved into strip 3's crossing
# ----------------------------------------------------------------------------

# u_inq is moved into the middle crossing of strip 3, beside banks 4 and 5
# and overlapping neither. The strip then holds 1,989 um of SRAMs, more
# than two banks, so the check must refuse this DEF.
s/\(u_core\.u_in_queue\.u_sram\.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED\) ( [0-9]* [0-9]* ) FS ;/\1 ( 1150080 1409940 ) N ;/
