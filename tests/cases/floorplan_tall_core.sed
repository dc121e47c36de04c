# ----------------------------------------------------------------------------
# floorplan_tall_core.sed    placed core grown by one row
# ----------------------------------------------------------------------------

# A full-width row above the top row gives a core of 533 rows. The die is
# still the frozen 2,682 um, so the check must refuse this DEF for its core
# alone.
0,/^ROW / s/^\(ROW .*\)$/ROW ROW_NORTH CoreSite 335520 2347380 N DO 4190 BY 1 STEP 480 0 ;\n\1/
