# ----------------------------------------------------------------------------
# global_place.tcl    global placement of the scan netlist
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 3_power_grid
read_constraints
set_wire_values
set_dont_use $dont_use_cells

# Synthesis buffers were chosen without places, and one tie cell feeds every
# flop without a reset: drop the first and split the second before placing.
remove_buffers
repair_tie_fanout

# The guides are off unless units are named (settings.tcl, guided_units)
if {[llength $guided_units] > 0} {

  # Channels from the macro rows

  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set halo_x [dbu $macro_halo_x]
  set halo_y [dbu $macro_halo_y]

  # Bank rows north to south are strips 1 to 3, context rows strips 4 and 5
  set bank_rows    {}
  set context_rows {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    switch -glob [[$inst getMaster] getName] {
      *_1P_512x64_* {
        lappend bank_rows [list [$box yMin] [$box yMax] [$box xMax]]
      }
      *_2P_512x32_* {
        lappend context_rows [list [$box yMin] [$box yMax] [$box xMax]]
      }
    }
  }

  proc strips_of {rows} {
    set strips {}
    foreach row [lsort -integer -decreasing -index 0 $rows] {
      lassign $row bottom top east
      if {[llength $strips] > 0 && [lindex $strips end 0] == $bottom} {
        lset strips end 2 [expr {max([lindex $strips end 2], $east)}]
      } else {
        lappend strips [list $bottom $top $east]
      }
    }
    return $strips
  }

  set strips [concat [strips_of $bank_rows] [strips_of $context_rows]]
  if {[llength $strips] != 5} {
    fail "global place: [llength $strips] macro strips, expected five"
  }
  lassign $strips strip1 strip2 strip3 strip4 strip5

  set channels [dict create \
    A [list [expr {[lindex $strip2 1] + $halo_y}] [expr {[lindex $strip1 0] - $halo_y}]] \
    B [list [expr {[lindex $strip4 1] + $halo_y}] [expr {[lindex $strip3 0] - $halo_y}]] \
    C [list [expr {[lindex $strip5 1] + $halo_y}] [expr {[lindex $strip4 0] - $halo_y}]]]

  proc centre {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  # Queues by master, told apart by name
  foreach inst [sram_instances] {
    if {[string match *_2P_256x16_* [[$inst getMaster] getName]]} {
      if {[string match *in_queue* [$inst getName]]} {
        set in_queue [$inst getBBox]
      } else {
        set out_queue [$inst getBBox]
      }
    }
  }

  # Each place is a band (x0 y0 x1 y1) and the x that the guide is centred on
  set bank_east [expr {max([lindex $strip1 2], [lindex $strip2 2]) + $halo_x}]
  lassign [dict get $channels A] channel_a_bottom channel_a_top
  lassign [dict get $channels C] channel_c_bottom channel_c_top
  set places [dict create \
    channel_c      [list [$core xMin] $channel_c_bottom [$core xMax] $channel_c_top \
                         [expr {([$core xMin] + [lindex $strip4 2]) / 2}]] \
    channel_a_east [list $bank_east [expr {[$in_queue yMax] + $halo_y}] [$core xMax] $channel_a_top \
                         [centre $in_queue]] \
    strip3_east    [list [expr {[lindex $strip3 2] + $halo_x}] [lindex $strip3 0] [$core xMax] [lindex $strip3 1] \
                         [centre $out_queue]]]

  # A lane's guide takes the half of the channel on its bank's pin edge
  foreach inst [sram_instances] {
    if {![string match *_1P_512x64_* [[$inst getMaster] getName]]
        || ![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set edge [$box yMin]
    } else {
      set edge [$box yMax]
    }
    set found 0
    dict for {name band} $channels {
      lassign $band bottom top
      set middle [expr {($bottom + $top) / 2}]
      if {abs($edge - $top) <= $halo_y} {
        dict set places lane_$lane [list [$core xMin] $middle [$core xMax] $top [centre $box]]
        set found 1
      } elseif {abs($edge - $bottom) <= $halo_y} {
        dict set places lane_$lane [list [$core xMin] $bottom [$core xMax] $middle [centre $box]]
        set found 1
      }
    }
    if {!$found} {
      fail "global place: the bank of lane $lane faces no channel"
    }
  }

  # Unit guides

  # The placer keeps every other cell out of a guide, so each guide is only
  # as wide as its unit's named cells need at the placement density, over the
  # height of its band. The unnamed gates of the unit gather around it.
  proc guide_cells {name pattern place} {
    global place_density
    set block [ord::get_db_block]
    lassign $place x0 y0 x1 y1 middle
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend members $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
      }
    }
    if {[llength $members] == 0} {
      fail "global place: guide $name holds no cell"
    }
    set height [microns [expr {$y1 - $y0}]]
    set half   [dbu [expr {$area / $place_density / $height / 2}]]
    set left   [expr {max($x0, min($middle - $half, $x1 - 2 * $half))}]
    set right  [expr {min($x1, $left + 2 * $half)}]
    set box    [list $left $y0 $right $y1]

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "global place: guide %s holds %d cells of %.0f um2 in (%s)" $name [llength $members] $area \
      [join [lmap value $box {format %.1f [microns $value]}] {, }]]
  }

  foreach {unit pattern place} $unit_guides {
    if {[lsearch -exact $guided_units $unit] < 0} {
      continue
    }
    if {$place ne "bank_channel"} {
      guide_cells $unit $pattern [dict get $places $place]
      continue
    }
    foreach key [lsort [dict keys $places lane_*]] {
      set lane [string range $key 5 end]
      guide_cells ${unit}_$lane [string map [list {\d+} $lane] $pattern] [dict get $places $key]
    }
  }
}

if {$timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

check_macros global_place
save_stage 4_global_place
