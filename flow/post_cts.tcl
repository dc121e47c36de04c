# ----------------------------------------------------------------------------
# post_cts.tcl    timing repair behind the clock tree
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_stage_corners 6_clock_tree
read_constraints_after_tree
set_wire_values

# Estimates then take the wire values of the extraction that sign-off makes,
# which load the long routes round the strips more than the platform's
# plain values do
estimate_settings
set_dont_use $dont_use_cells
stage_settings

estimate_parasitics -placement
report_timing_summary $report_dir/post_cts.before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
if {[catch {check_placement -verbose -report_file_name $report_dir/post_cts.placement.rpt} message]} {
  fail "post cts: illegal placement ($message)"
}
check_macros post_cts
connect_supplies
check_supplies post_cts
check_constraints post_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary $report_dir/post_cts.txt
report_clock_figures  $report_dir/post_cts.clocks.txt
puts [exec head -20 $report_dir/post_cts.txt]

save_stage 7_post_cts
