# ----------------------------------------------------------------------------
# jtag_release_tms_low.sed    JTAG host leaves TMS low across jtag_trst_n
# ----------------------------------------------------------------------------

# The bist run must fail with this host: as before release 3.1, jtag_trst_n
# is released with TMS where the last scan left it, low in Run-Test/Idle.
# The first rising edge after the release then takes the TAP out of
# Test-Logic-Reset, and the DR scan that expects it there reads no IDCODE.
/^  task automatic trst(/,/^  endtask/ {
  /^    jtag_tms    = 1'b1;$/d
}
