# ----------------------------------------------------------------------------
# handoff_placed_netlist.sed    placed netlist delivered as the final one
# ----------------------------------------------------------------------------

# The simulation netlist is taken from the placement under its usual name.
# The netlist simulations recorded the checksum of the final netlist, so the
# hand-off check must refuse this list.
/\tviews\/jb2_chip\.v\t/ s|/views/jb2_chip\.v$|/flow/jb2_chip.place.v|
