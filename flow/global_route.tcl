# ----------------------------------------------------------------------------
# global_route.tcl    global routing, repair on routes and antennas
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_stage_corners 7_post_cts
read_constraints_after_tree
set_wire_values

# Estimates then take the wire values of the extraction that sign-off makes,
# which load the long routes round the strips more than the platform's
# plain values do
estimate_settings
set_dont_use $dont_use_cells
stage_settings

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_layers_by_net
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $report_dir/global_route.before.txt
puts [exec head -20 $report_dir/global_route.before.txt]

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# An incremental route that finds the die too full routes every net anew,
# which changes the wires that the repair was made for, so the repair runs
# once more on the new routes.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/global_route.congestion.rpt
  estimate_parasitics -global_routing
}

# Antenna repair on the guides, before any wire exists
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
connect_supplies
check_supplies global_route
check_constraints global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary $report_dir/global_route.txt
report_clock_figures  $report_dir/global_route.clocks.txt
puts [exec head -20 $report_dir/global_route.txt]

save_stage 8_global_route
