# ----------------------------------------------------------------------------
# power_record_garbled_power.sed    one register's power unreadable
# ----------------------------------------------------------------------------

# The power record must stop on this instance table, because the internal
# power of one coder register is no longer a number.
s/^\(u_core\.u_coding\.u_coder\.issued_range\[0\]\$_DFFE_PN0P_\tsg13g2_sdfrbpq_1\t\)[^\t]*/\1n\/a/
