# ----------------------------------------------------------------------------
# settle.tcl    settling time between synchronizer stages
# ----------------------------------------------------------------------------

source flow/corners.tcl

set def_file    [setting_from_env SETTLE_DEF    $build_dir/$design.final.def]
set spef_file   [setting_from_env SETTLE_SPEF   ""]
set corner      [setting_from_env SETTLE_CORNER slow_1p08V_125C]
set output_file [setting_from_env SETTLE_OUT    ""]

foreach file [list $def_file $spef_file constraints/func.sdc] {
  if {![file exists $file]} {
    fail "settle: no file '$file'"
  }
}
if {$output_file eq ""} {
  fail "settle: SETTLE_OUT must name the output file"
}

# The platform's copy of the cell library, as sign-off reads it
read_views
foreach file [corner_libraries $corner] {
  if {[string match sg13g2_stdcell_* [file tail $file]]} {
    set file $platform_dir/lib/[file tail $file]
  }
  read_liberty $file
}
read_def $def_file

set ::clock_tree_built 1
read_constraints constraints/func.sdc read_sdc.settle
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Stage pairs
# ----------------------------------------------------------------------------

# Every first stage of the two synchronizer modules, with the second stage
# of the same bit
set first_stages {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[regexp {^.*\.(u_sync\w*|\w+_sync)\.stage1(\[\d+\])?\$_DFF_\w+_$} $name]} {
    lappend first_stages $name
  }
}
if {[llength $first_stages] == 0} {
  fail "settle: no synchronizer stage matched"
}

set stream [open $output_file w]
puts $stream [format "%-52s %-9s %-16s %8s %8s %8s %8s %8s %8s %8s %8s %8s %9s %8s %9s" \
  first_stage clock master period launch tcq wire capture setup uncert crpr slack distance load_ff elmore_ps]
set block [ord::get_db_block]

foreach first [lsort -dictionary $first_stages] {
  set second [string map {.stage1 .stage2} $first]
  set from_pin [get_pins -quiet "$first/CLK"]
  set to_pin   [get_pins -quiet "$second/D"]
  if {$from_pin eq "" || $to_pin eq ""} {
    fail "settle: no pins for the pair $first, $second"
  }
  set ends [find_timing_paths -from $from_pin -to $to_pin -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    fail "settle: no constrained path from $first to $second"
  }
  set path_end [lindex $ends 0]

  # The net between the stages must carry the SPEF's wire. Without it the
  # timer falls back to pin capacitance alone and the settling time grows.
  set net [get_nets -of_objects [get_pins "$first/Q"]]
  set wire_cap [get_property $net wire_capacitance]
  set elmore [sta::find_elmore [get_pins "$first/Q"] $to_pin rise max]
  if {!($wire_cap > 0) || !($elmore > 0)} {
    fail "settle: no parasitics for net [get_full_name $net] from $first to $second in $spef_file"
  }
  set load [expr {[get_property $net capacitance] * 1e3}]

  # The path holds the first stage's Q and the second stage's D, and the
  # clock's arrival at the first stage is read from its pin
  set arrivals {}
  foreach point [$path_end points] {
    lappend arrivals [get_full_name [$point pin]] [$point arrival]
  }
  if {[llength $arrivals] != 4} {
    fail "settle: the path from $first to $second passes more than the wire between them"
  }
  lassign $arrivals q_pin q_arrival d_pin d_arrival
  set launch [expr {[get_property $from_pin arrival_max_rise] * 1e-9}]

  set clock   [get_name [$path_end target_clk]]
  set master  [get_property [get_cells $first] ref_name]
  set period  [$path_end target_clk_time]
  set capture [expr {[$path_end target_clk_arrival] - $period}]
  set setup   [$path_end margin]
  set crpr    [$path_end check_crpr]
  set slack   [$path_end slack]

  # Required time = capture edge - uncertainty + CRPR - setup
  set uncert  [expr {[$path_end target_clk_arrival] + $crpr - $setup - [$path_end data_required_time]}]
  # Distance between the two stages' origins, in um
  lassign [[$block findInst $first] getLocation] first_x first_y
  lassign [[$block findInst $second] getLocation] second_x second_y
  set distance [microns [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]]

  puts $stream [format "%-52s %-9s %-16s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %9.1f %8.3f %9.3f" \
    $first $clock $master \
    [sta::time_sta_ui $period] [sta::time_sta_ui $launch] \
    [sta::time_sta_ui [expr {$q_arrival - $launch}]] [sta::time_sta_ui [expr {$d_arrival - $q_arrival}]] \
    [sta::time_sta_ui $capture] [sta::time_sta_ui $setup] [sta::time_sta_ui $uncert] \
    [sta::time_sta_ui $crpr] [sta::time_sta_ui $slack] $distance $load [expr {$elmore * 1e12}]]
}
close $stream
puts "settle: [llength $first_stages] first stages written to $output_file"
