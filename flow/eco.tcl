# ----------------------------------------------------------------------------
# eco.tcl    slew, load, setup and hold repair on the extracted routes
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/hold_trim.tcl

load_stage_corners 9_detail_route
read_constraints_after_tree
set_dont_use $dont_use_cells
stage_settings

set block [ord::get_db_block]
set trunk [trunk_nets]

# ----------------------------------------------------------------------------
# Rounds of repair on the extracted routes
# ----------------------------------------------------------------------------

# A buffer that repair adds is placed and sized on an estimate of its new
# wires, and a route that then detours round a strip can load it past the
# limits again: a bank write net of the six-lane layout reached 0.633 ns of
# slew against 0.595 ns that way. Each later round repairs on the routes of
# the round before it.
proc repair_rounds {} {
  global block trunk report_dir eco_rounds eco_slew_margin eco_cap_margin eco_setup_margin
  global eco_hold_margin setup_margin round changed_total rerouted_total route_seconds
  for {set count 1} {$count <= $eco_rounds} {incr count} {
    incr round

    # Extracted wires

    # Repair before detailed routing works on estimates, and a few long routes
    # still load their drivers past the limits once sign-off extracts them. The
    # routed wires are extracted here, and repair keeps the margin that covers
    # sign-off's slow corner over these nominal rules. The extraction is the
    # full one that sign-off makes: the router's quicker extraction for timing
    # put 1.62 pF on every port net, which has no wire (runs/port_paths.rst).
    estimate_settings
    extract_routes eco.round$round
    report_check_types -max_slew -max_capacitance -violators > $report_dir/eco.round$round.txt

    # Master and place of every cell, and the pin count of every net, so that
    # only what the repair changes is placed and routed again
    array set cells_before {}
    foreach inst [$block getInsts] {
      set cells_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    array set pins_before {}
    foreach net [$block getNets] {
      set pins_before([$net getName]) [llength [$net getITerms]]
    }

    # Repair
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin {*}[hold_options]

    # Cells that repair left alone are locked while the new and resized ones
    # are legalized
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[info exists cells_before($name)] && [lindex $cells_before($name) 0] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    connect_supplies

    # Wires of every net on a new, resized or moved cell, and of every net whose
    # pins changed, are taken out for the router
    set changed_cells 0
    array set rerouted {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[info exists cells_before($name)]
          && $cells_before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
      }
      incr changed_cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set rerouted([$net getName]) $net
        }
      }
    }
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] && [info exists pins_before($name)] && $pins_before($name) != [llength [$net getITerms]]} {
        set rerouted($name) $net
      }
    }
    foreach {name net} [array get rerouted] {
      if {[lsearch -exact $trunk $name] >= 0} {
        fail "eco: repair changed the clock trunk net $name"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: round $round, $changed_cells cells changed, [array size rerouted] nets routed again"
    incr changed_total  $changed_cells
    incr rerouted_total [array size rerouted]
    global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt

    # The routes of a round's changes are judged only by the next round's
    # extraction, so the rounds end with one that changes nothing. A buffer
    # added in the last of two rounds of the 8.0 ns layout was routed round
    # strip 2 and left a bank write pin at 0.608 ns of slew against 0.595 ns.
    if {$changed_cells == 0 && [array size rerouted] == 0} {
      return
    }

    # Route
    set route_seconds [route_signals]
    array unset cells_before
    array unset pins_before
    array unset rerouted
  }

  fail "eco: round $round still changed cells, so its routes were never extracted"
}

set round          0
set changed_total  0
set rerouted_total 0
set route_seconds  0
repair_rounds

# ----------------------------------------------------------------------------
# Hold buffers that no mode needs
# ----------------------------------------------------------------------------

# Repair before routing buffers ends on estimated wires that the routes do
# not follow, so some of its buffers serve no mode once routed. Each pass
# takes those out on the last round's extraction, routes their nets again
# and repeats the rounds, whose hold repair mends any end that a removal
# left under the margin.
set trim_report  $report_dir/hold_trim.txt
set trim_started [clock seconds]
set trim_scenes  [hold_scenes]
set trim_before  [scene_slacks $trim_scenes]
set trim_initial [hold_buffer_names]
set trim_changed $changed_total
set trim_removed {}
set trim_limits  {}
set trim_area    0.0
set trim_left    0
set trim_baseline [limit_violators]
close [open $trim_report w]

for {set pass 1} {$pass <= $hold_trim_passes + 1} {incr pass} {
  set buffers    [hold_buffer_names]
  set path_count [collect_hold_paths $buffers $trim_scenes $hold_path_limit]
  set removed    [select_hold_trim $buffers $eco_hold_margin $trim_limits]
  write_hold_trim_selection $trim_report $pass $buffers $eco_hold_margin $path_count
  if {[llength $removed] == 0} {
    break
  }
  if {$pass > $hold_trim_passes} {
    set trim_left [llength $removed]
    break
  }

  array set removed_area {}
  foreach name $removed {
    set removed_area($name) [master_area [[$block findInst $name] getMaster]]
  }
  record_hold_buffers $removed
  global_route -start_incremental
  set nets [remove_hold_buffers $removed]
  global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
  puts "eco: hold trim pass $pass, [llength $removed] buffers removed, [llength $nets] nets routed again"
  set route_seconds [route_signals]

  # A removal that leaves a net past a slew or load limit is undone: the
  # buffer goes back to its place with its own nets, and is kept from then on
  estimate_settings
  extract_routes eco.trim$pass
  set breakers [limit_breakers $removed $nets $trim_baseline [limit_violators]]
  if {[llength $breakers] > 0} {
    global_route -start_incremental
    set restored_nets [restore_hold_buffers $breakers]
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $breakers && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    connect_supplies
    global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
    puts "eco: hold trim pass $pass, [llength $breakers] buffers put back, [llength $restored_nets] nets routed again"
    set route_seconds [route_signals]
    lappend trim_limits {*}$breakers
    set stream [open $trim_report a]
    puts $stream "Pass $pass: put back for a slew or load limit: [join $breakers {, }]"
    puts $stream ""
    close $stream
  }
  foreach name $removed {
    if {$name ni $breakers} {
      lappend trim_removed $name
      set trim_area [expr {$trim_area + $removed_area($name)}]
    }
  }
  array unset removed_area

  repair_rounds
}

set trim_final [hold_buffer_names]
set trim_added 0
foreach name $trim_final {
  if {$name ni $trim_initial} {
    incr trim_added
  }
}
set stream [open $trim_report a]
puts $stream [format "%-44s %10d" "hold buffers before" [llength $trim_initial]]
puts $stream [format "%-44s %10d" "removed" [llength $trim_removed]]
puts $stream [format "%-44s %10d" "put back for a slew or load limit" [llength $trim_limits]]
puts $stream [format "%-44s %10.1f um2" "area removed" $trim_area]
puts $stream [format "%-44s %10d" "added again by the rounds' repair" $trim_added]
puts $stream [format "%-44s %10d" "cells changed by the rounds after removal" [expr {$changed_total - $trim_changed}]]
puts $stream [format "%-44s %10d" "hold buffers after" [llength $trim_final]]
puts $stream [format "%-44s %10d" "removable, left by the pass limit" $trim_left]
puts $stream [format "%-44s %10d s" "run time" [expr {[clock seconds] - $trim_started}]]
puts $stream ""
close $stream
write_scene_slacks $trim_report $trim_before [scene_slacks $trim_scenes]
puts [exec tail -[expr {[llength $trim_scenes] + 15}] $trim_report]

check_supplies eco

write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $build_dir/$design.route.v
save_stage $design.route
report_routing eco $design.route $route_seconds

set stream [open $report_dir/eco.txt a]
puts $stream [format "%-34s %10d" "cells changed" $changed_total]
puts $stream [format "%-34s %10d" "nets routed again" $rerouted_total]
close $stream
