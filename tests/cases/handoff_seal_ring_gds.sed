# ----------------------------------------------------------------------------
# handoff_seal_ring_gds.sed    seal ring alone delivered as the chip's GDS
# ----------------------------------------------------------------------------

# The GDS is taken from the seal ring stream before the merge. Sign-off
# checked the merged stream, so the hand-off check must refuse this list.
/\tjb2_chip\.gds\t/ s|/flow/jb2_chip\.gds$|/flow/sealring.gds|
