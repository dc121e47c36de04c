# ----------------------------------------------------------------------------
# pinout_swapped_pads.sed    comp_valid and comp_ready pads swapped
# ----------------------------------------------------------------------------

# The pinout script must fail this layout: its north pads no longer follow
# the order of the floorplan settings. The two pads trade names rather than
# placements, so that the case holds on any outline.
/^ *- u_pad_comp_valid sg13g2_IOPadIn / s/u_pad_comp_valid/u_pad_comp_ready/
/^ *- u_pad_comp_ready sg13g2_IOPadOut16mA / s/u_pad_comp_ready/u_pad_comp_valid/
