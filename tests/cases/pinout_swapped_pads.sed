# ----------------------------------------------------------------------------
# pinout_swapped_pads.sed    comp_valid and comp_ready pads swapped
# ----------------------------------------------------------------------------

# The pinout script must fail this layout: its north pads no longer follow
# the order of the floorplan settings.
/^ *- u_pad_comp_valid sg13g2_IOPadIn / s/( 1123000 2362000 )/( 1212000 2362000 )/
/^ *- u_pad_comp_ready sg13g2_IOPadOut16mA / s/( 1212000 2362000 )/( 1123000 2362000 )/
