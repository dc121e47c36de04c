# ----------------------------------------------------------------------------
# utilization_wide_core.sed    core grown by 200 um to the west
# ----------------------------------------------------------------------------

# One more row, 200 um west of the core, widens the box of the rows to
# 2,290.88 um. The utilization check must refuse this DEF, whose core is
# then wider than the frozen netlist gives.
0,/^ROW / s/^\(ROW .*\)$/ROW ROW_WEST CoreSite 135040 336420 FS DO 420 BY 1 STEP 480 0 ;\n\1/
