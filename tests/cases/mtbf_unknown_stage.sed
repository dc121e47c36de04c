# ----------------------------------------------------------------------------
# mtbf_unknown_stage.sed    a synchronizer renamed in the settling table
# ----------------------------------------------------------------------------

# The MTBF script must refuse a table in which a listed synchronizer has no
# stage pair and an unlisted one appears, rather than leave either out.
s/u_regs\.u_sync_toggle\.stage1/u_regs.u_sync_request.stage1/
