# ----------------------------------------------------------------------------
# mtbf_wire_removed.awk    SPEF without one synchronizer stage net
# ----------------------------------------------------------------------------

# Drops the D_NET of u_resets.u_sync_core_dp.stage1, the net from the first
# stage's Q to the second stage's D, and keeps every other line.
$1 ~ /^\*[0-9]+$/ && $2 == "u_core\\.u_resets\\.u_sync_core_dp\\.stage1" {
  removed = $1
}

$1 == "*D_NET" {
  dropping = ($2 == removed)
}

!dropping {
  print
}

$1 == "*END" {
  dropping = 0
}
