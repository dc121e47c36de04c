# ----------------------------------------------------------------------------
# detail_route.tcl    detailed routing, antennas and routed timing
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_stage_corners 8_global_route
read_constraints_after_tree
set_wire_values
set_dont_use $dont_use_cells
stage_settings

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_seconds [route_signals]

# The database is written before extraction, which drops the router's patches
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $build_dir/9_detail_route.v
save_stage 9_detail_route
report_routing detail_route 9_detail_route $route_seconds
