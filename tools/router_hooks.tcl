# ----------------------------------------------------------------------------
# router_hooks.tcl    laypnr's own settings for the flow stages
# ----------------------------------------------------------------------------

# Repair also buffers against crosstalk, which no limit asks for, and on this
# die that took thousands of buffers
proc stage_settings {} {
  set_signoff_parts -noise_cures 0
}

# Estimates take the wire values of the extraction rules that sign-off uses
proc estimate_settings {} {
  global platform_dir
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

proc hold_net_layers {net layers} {
  set_net_routing -layers $layers $net
}

proc wiring_faults {} {
  return [check_wiring]
}

# The router's markers of the routed layout, without routing
proc write_route_markers {file} {
  detailed_route -check_only -output_drc $file
}

# The tree builder spends skew on timing unless it is bounded
proc tree_options {} {
  return [list -max_skew $::tree_max_skew]
}

# Without this option repair also pads ends that already meet the hold
# margin, for coupling and variation that sign-off does not time, and a
# margin just under zero does not stop it. That took 169 buffers that no
# mode needed on the routes of the ECO stage, and 80 on ends that met after
# the clock tree.
proc hold_options {} {
  return -hold_missed_only
}

# Antennas are cured by the flow's own diode rounds (flow/corners.tcl)
proc route_options {} {
  return -skip_antennas
}

proc report_corner_checks {corner args} {
  report_checks -corner $corner {*}$args
}

proc report_corner_latency {clock corner} {
  report_clock_latency -clock $clock -corner $corner -digits 3
}

proc write_mode_sdc {mode file} {
  write_sdc -mode $mode $file
}
