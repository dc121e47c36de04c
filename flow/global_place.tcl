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

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# Each synchronizer is laid out as one block, a bit to a row, with the
# stages of the bit side by side from west to east, so that every Q pin
# faces the next stage's D pin across one cell edge. The block is centred on
# the last stages, which keep the places that their loads gave them. A first
# stage's input is a crossing path, held only to the 8.0 ns of the crossing
# constraints, so it takes the longer wire.
# The stages are FIRM: every later detailed placement moves the other cells
# off them and leaves them where they are.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [lindex [$row getOrigin] 0] [$row getSpacing]]
}
set row_base   [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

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

proc box_free {box} {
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

# Places of the bits' stages from the row at y up, as lists of cell, x, y
# and orientation, or empty where the rows are cut or taken
proc lay_stages {bits x y} {
  global row_height
  set placed {}
  set row_y $y
  foreach cells $bits {
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set row [row_at $x $row_y [expr {$x + $width}]]
    if {$row eq {}} {
      return {}
    }
    lassign $row rx0 ry0 rx1 ry1 orient origin spacing
    set cursor [expr {$origin + (($x - $origin + $spacing - 1) / $spacing) * $spacing}]
    if {$cursor + $width > $rx1 || ![box_free [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]]} {
      return {}
    }
    foreach cell $cells {
      lappend placed [list $cell $cursor $row_y $orient]
      incr cursor [[$cell getMaster] getWidth]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  return $placed
}

# Rows are tried outwards from the target, first up and down, then along
proc place_stages {bits x y} {
  global row_base row_height taken
  set y [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
  set step [dbu 5.0]
  for {set ring 0} {$ring < 100} {incr ring} {
    foreach dx [list 0 [expr {-$ring * $step}] [expr {$ring * $step}]] {
      for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
        set placed [lay_stages $bits [expr {$x + $dx}] [expr {$y + $dy * $row_height}]]
        if {$placed ne {}} {
          return $placed
        }
      }
    }
  }
  return {}
}

set pairs [synchronizer_pairs]
if {[llength $pairs] == 0} {
  fail "global place: no synchronizer stage matched sync_pattern"
}

# Timing-driven placement buffers the wire between two stages that it put
# far apart. The later stage takes its D from the earlier Q again, and each
# buffer left without a load is removed.
set unbuffered 0
foreach pair $pairs {
  lassign $pair sync bit earlier later
  set source [[$earlier findITerm Q] getNet]
  set input  [$later findITerm D]
  set net    [$input getNet]
  set trail  {}
  while {$net ne $source} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      fail "global place: [$later getName] takes its D from [$net getName], not from [$earlier getName]"
    }
    lappend trail $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $trail] == 0} {
    continue
  }
  $input disconnect
  $input connect $source
  foreach net $trail {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      break
    }
    odb::dbInst_destroy [[driver_of $net] getInst]
    odb::dbNet_destroy $net
    incr unbuffered
  }
}
puts "global place: $unbuffered buffers between synchronizer stages removed"

array set bits_of {}
foreach pair $pairs {
  lassign $pair sync bit earlier later
  if {![info exists stages_of($sync,$bit)]} {
    set stages_of($sync,$bit) [list $earlier]
    lappend bits_of($sync) $bit
  }
  lappend stages_of($sync,$bit) $later
}

set stream [open $report_dir/synchronizers.txt w]
puts $stream [format "%-40s %4s %10s %10s %10s" synchronizer bits x y moved]
foreach sync [lsort [array names bits_of]] {
  set bits {}
  set sum_x 0
  set sum_y 0
  foreach bit $bits_of($sync) {
    set cells $stages_of($sync,$bit)
    lappend bits $cells
    lassign [[lindex $cells end] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $bits]
  set placed [place_stages $bits [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {$placed eq {}} {
    fail "global place: no free rows for the stages of $sync"
  }

  # A tie cell that feeds only a first stage goes with it
  set moved 0
  foreach entry $placed {
    lassign $entry cell x y orient
    lassign [$cell getLocation] old_x old_y
    set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    set input [[$cell findITerm D] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
        && [llength [$input getITerms]] == 2} {
      [$driver getInst] setLocation [expr {max([[$block getCoreArea] xMin], $x - [dbu 5.0])}] $y
    }
  }
  set box [list [lindex $placed 0 1] [lindex $placed 0 2]]
  foreach entry $placed {
    lassign $entry cell x y
    lappend taken [list $x $y [expr {$x + [[$cell getMaster] getWidth]}] [expr {$y + $row_height}]]
  }
  puts $stream [format "%-40s %4d %10.2f %10.2f %10.2f" $sync $count \
    [microns [lindex $box 0]] [microns [lindex $box 1]] [microns $moved]]
}
close $stream
puts [exec cat $report_dir/synchronizers.txt]

check_macros global_place
save_stage 4_global_place
