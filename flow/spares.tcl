# ----------------------------------------------------------------------------
# spares.tcl    spare cell groups over the units' placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 4_global_place

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Rows and nets
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [lindex [$row getOrigin] 0] [$row getSpacing]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

set clock_net  [[[pad_of_port $spare_clock_port] findITerm p2c] getNet]
set enable_net [[[pad_of_port $scan_enable_port] findITerm p2c] getNet]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Middle crossing
# ----------------------------------------------------------------------------

proc bank_box {lane} {
  foreach inst [sram_instances] {
    if {[string map {\\ ""} [$inst getName]] eq "u_core.u_search.g_lane\[$lane\].u_lane.u_bank.u_sram"} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  fail "spares: no bank SRAM of lane $lane"
}

set west_boxes [lmap lane $spare_crossing_west {bank_box $lane}]
set east_boxes [lmap lane $spare_crossing_east {bank_box $lane}]
set all_boxes  [concat $west_boxes $east_boxes]
set crossing [list \
  [tcl::mathfunc::max {*}[lmap box $west_boxes {lindex $box 2}]] \
  [tcl::mathfunc::min {*}[lmap box $all_boxes {lindex $box 1}]] \
  [tcl::mathfunc::min {*}[lmap box $east_boxes {lindex $box 0}]] \
  [tcl::mathfunc::max {*}[lmap box $all_boxes {lindex $box 3}]]]
if {[lindex $crossing 0] >= [lindex $crossing 2]} {
  fail "spares: the banks of lanes $spare_crossing_west and $spare_crossing_east leave no crossing"
}
puts [format "spares: middle crossing kept clear, %.2f %.2f to %.2f %.2f um" \
  {*}[lmap value $crossing {microns $value}]]

proc in_crossing {box} {
  global crossing
  lassign $box x0 y0 x1 y1
  lassign $crossing cx0 cy0 cx1 cy1
  return [expr {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1}]
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# A unit's registers are split into as many parts as it has groups, each
# cut across its longer side at the share of the groups on either side, and
# a group goes to the register nearest the middle of its part that stands
# outside the middle crossing. Only the registers keep their unit's name
# after synthesis, so they mark the unit.
proc split_points {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {max(1, [llength $sorted] * $first / $parts)}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc part_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set best {}
  set best_distance -1
  foreach point $points {
    lassign $point point_x point_y
    if {[in_crossing [list $point_x $point_y $point_x $point_y]]} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# A group takes whole sites in adjacent rows, each row up to the group
# width, and keeps clear of other groups. The placer's cells below it are
# moved by the detailed placement, which leaves FIRM cells alone. Cells held
# before, the synchronizer stages, are taken already.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_at {x0 y x1} {
  global rows
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 orient origin spacing
    if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1} {
      return $row
    }
  }
  return {}
}

proc free_box {box} {
  global taken
  lassign $box x0 y0 x1 y1
  foreach other $taken {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 0
    }
  }
  return 1
}

# Cells are laid out into rows of at most the group width. The result is a
# list of master, x, y and orientation, or empty where the rows are cut.
proc lay_group {masters x y} {
  global rows row_height spare_group_width
  set limit [dbu $spare_group_width]
  set placed {}
  set row_y $y
  set row {}
  set cursor 0
  set line_start 0
  foreach master $masters {
    set width [$master getWidth]
    if {$row eq {} || $cursor + $width > $line_start + $limit} {
      if {$row ne {}} {
        set row_y [expr {$row_y + $row_height}]
      }
      set row [row_at $x $row_y [expr {$x + $limit}]]
      if {$row eq {}} {
        return {}
      }
      lassign $row rx0 ry0 rx1 ry1 orient origin spacing
      set line_start [expr {$origin + (($x - $origin) / $spacing) * $spacing}]
      set cursor $line_start
    }
    lappend placed [list $master $cursor $row_y [lindex $row 4]]
    set cursor [expr {$cursor + $width}]
  }
  return $placed
}

proc group_box {placed} {
  global row_height
  set x0 [lindex $placed 0 1]
  set y0 [lindex $placed 0 2]
  set x1 $x0
  set y1 $y0
  foreach cell $placed {
    lassign $cell master x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x + [$master getWidth])}]
    set y1 [expr {max($y1, $y + $row_height)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Rows are tried outwards from the target, first up and down, then along
proc find_place {masters x y} {
  global rows row_height taken
  set base_y [lindex $rows 0 1]
  set y [expr {$base_y + (($y - $base_y) / $row_height) * $row_height}]
  set step [dbu 10.0]
  for {set ring 0} {$ring < 60} {incr ring} {
    foreach dx [list 0 [expr {-$ring * $step}] [expr {$ring * $step}]] {
      for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
        set placed [lay_group $masters [expr {$x + $dx}] [expr {$y + $dy * $row_height}]]
        if {$placed eq {}} {
          continue
        }
        set box [group_box $placed]
        if {[free_box $box] && ![in_crossing $box]} {
          lappend taken $box
          return $placed
        }
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every input is tied, a tie cell driving at most spare_tie_fanout pins. A
# flip-flop is clocked by core_clk and joins a scan chain, so that an ECO
# that uses it needs only its data and reset pins; its reset is tied off.
set tie_low  [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]

proc tie_pin {iterm group level} {
  global block tie_low tie_high spare_tie_fanout ties_of tie_count
  set key $group.$level
  if {![info exists ties_of($key)] || [lindex $ties_of($key) 1] >= $spare_tie_fanout} {
    set index [expr {[info exists tie_count($key)] ? $tie_count($key) : 0}]
    set tie_count($key) [expr {$index + 1}]
    set master [expr {$level ? $tie_high : $tie_low}]
    set name   ${group}_tie[expr {$level ? "hi" : "lo"}]$index
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    set ties_of($key) [list $net 0 $tie]
    lappend ::group_ties($group) $tie
  }
  lassign $ties_of($key) net count tie
  $iterm connect $net
  set ties_of($key) [list $net [expr {$count + 1}] $tie]
}

# Each input pin's connection: core_clk and scan_en for a flip-flop's
# clock and any scan enable, the chain's link for scan data (left open until
# the chains are stitched), a tie-high cell for a reset, none for a diode,
# else a tie-low cell
proc pin_rule {master pin} {
  set flop [expr {[$master findMTerm Q] ne "NULL"}]
  if {[string match sg13g2_antenna* [$master getName]]} {
    return open
  }
  switch $pin {
    RESET_B { return high }
    SCE     { return enable }
    SCD     { return [expr {$flop ? "chain" : "low"}] }
    CLK     { return [expr {$flop ? "clock" : "low"}] }
    default { return low }
  }
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc group_masters {index} {
  global spare_group_cells spare_second_flops spare_clock_gate spare_gate_every db
  set masters {}
  foreach {name count} $spare_group_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters [$db findMaster $name]
    }
  }
  lappend masters [$db findMaster [lindex $spare_second_flops [expr {$index % [llength $spare_second_flops]}]]]
  if {$index % $spare_gate_every == 0} {
    lappend masters [$db findMaster $spare_clock_gate]
  }
  return $masters
}

set report [open $report_dir/spares.txt w]
set listing [open $report_dir/spare_cells.txt w]
puts $report [format "%-22s %-9s %10s %10s %5s  %s" group unit x y cells "register at the centre"]
set spare_cells 0
set spare_ties  0
set spare_area  0.0
set group_index 0
set flops 0
foreach {unit pattern count} $spare_units {
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm Q] eq "NULL"} {
      continue
    }
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend points [concat [centre $inst] [list [$inst getName]]]
    }
  }
  if {[llength $points] < $count} {
    fail "spares: unit $unit has [llength $points] registers for $count groups"
  }

  set part 0
  foreach points_of_part [split_points $points $count] {
    lassign [part_centre $points_of_part] x y target
    if {$target eq ""} {
      fail "spares: every register of part $part of unit $unit stands in the middle crossing"
    }
    set group spare_${unit}_$part
    set masters [group_masters $group_index]

    # Tie cells are placed with the group, so their number is counted first
    set low 0
    set high 0
    foreach master $masters {
      foreach pin [input_pins $master] {
        switch [pin_rule $master $pin] {
          low  { incr low }
          high { incr high }
        }
      }
    }
    set tie_cells [expr {($low + $spare_tie_fanout - 1) / $spare_tie_fanout + ($high + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set layout $masters
    for {set tie 0} {$tie < $tie_cells} {incr tie} {
      lappend layout $tie_low
    }
    set placed [find_place $layout $x $y]
    if {$placed eq {}} {
      fail "spares: no free rows for $group near ([microns $x], [microns $y])"
    }

    set cells {}
    set cell 0
    foreach master $masters {
      set short [string map {sg13g2_ ""} [$master getName]]
      set inst [odb::dbInst_create $block $master ${group}_${short}_$cell]
      lappend cells $inst
      incr cell
      foreach pin [input_pins $master] {
        set iterm [$inst findITerm $pin]
        switch [pin_rule $master $pin] {
          high   { tie_pin $iterm $group 1 }
          low    { tie_pin $iterm $group 0 }
          clock  { $iterm connect $clock_net }
          enable { $iterm connect $enable_net }
        }
      }
      if {[$master findMTerm Q] ne "NULL"} {
        incr flops
      }
    }
    set all [concat $cells $::group_ties($group)]
    if {[llength $all] != [llength $placed]} {
      fail "spares: $group has [llength $all] cells for [llength $placed] places"
    }

    # Ties take the places left at the end of the layout, whatever their level
    foreach inst $all {
      set index [lsearch -index 0 $placed [$inst getMaster]]
      if {$index < 0} {
        set index [lsearch -index 0 $placed $tie_low]
      }
      lassign [lindex $placed $index] master place_x place_y orient
      set placed [lreplace $placed $index $index]
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus FIRM
      puts $listing [format "%s %s %d %d %s %s %d %d" [$inst getName] [[$inst getMaster] getName] \
        $place_x $place_y $orient $unit $x $y]
      set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    }
    set box [lindex $::taken end]
    puts $report [format "%-22s %-9s %10.2f %10.2f %5d  %s" $group $unit \
      [microns [lindex $box 0]] [microns [lindex $box 1]] [llength $all] $target]
    incr spare_cells [llength $cells]
    incr spare_ties  [llength $::group_ties($group)]

    # Spare gates and ties are never resized or removed. Flip-flops and
    # clock gates stay free, so that the clock tree and the scan enable tree
    # can be built to them.
    foreach inst $all {
      set master [$inst getMaster]
      if {[$master findMTerm Q] eq "NULL" && [$master findMTerm SCE] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    foreach tie $::group_ties($group) {
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    incr part
    incr group_index
  }
}

puts $report [format "groups %d, spare cells %d (flip-flops %d), tie cells %d, area %.1f um2" \
  $group_index $spare_cells $flops $spare_ties $spare_area]
close $report
close $listing
puts [exec tail -1 $report_dir/spares.txt]

save_stage 4_spares
