# ----------------------------------------------------------------------------
# floorplan_tall_core.sed    placed core grown by one row
# ----------------------------------------------------------------------------

# A full-width row above the top row gives a core of 554 rows. The die is
# still the frozen 2,761 um, so the check must refuse this DEF for its core
# alone.
0,/^ROW / s/^\(ROW .*\)$/ROW ROW_NORTH CoreSite 335520 2426760 FS DO 4355 BY 1 STEP 480 0 ;\n\1/
