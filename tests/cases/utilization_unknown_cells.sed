# ----------------------------------------------------------------------------
# utilization_unknown_cells.sed    hold buffers under a name no stage gives
# ----------------------------------------------------------------------------

# Renamed hold buffers keep their area but fall under no cause, so the check
# must refuse this DEF although its outline is right.
s/\<hold\([0-9][0-9]*\)\>/spare\1/g
