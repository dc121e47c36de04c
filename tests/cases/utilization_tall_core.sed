# ----------------------------------------------------------------------------
# utilization_tall_core.sed    core one row taller to the north
# ----------------------------------------------------------------------------

# A full-width row above the top row makes the core 554 rows high. The die
# stays 2,761 um, which the core's width alone sets, so the check must
# refuse this DEF for its core height.
0,/^ROW / s/^\(ROW .*\)$/ROW ROW_NORTH CoreSite 335520 2426760 FS DO 4355 BY 1 STEP 480 0 ;\n\1/
