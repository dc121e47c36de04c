# ----------------------------------------------------------------------------
# picture_renamed_unit.sed    SPI cells under a name of no unit
# ----------------------------------------------------------------------------

# The picture must refuse this DEF, since its SPI group would hold no cell.
s/u_core\.u_spi\./u_core.u_serial./g
