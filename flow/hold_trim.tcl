# ----------------------------------------------------------------------------
# hold_trim.tcl    removal of hold buffers that no mode needs
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Buffers and scenes
# ----------------------------------------------------------------------------

# Hold repair names its buffers holdN, as flow/report_hold_buffers.tcl finds
# them. A cell of that name that is not a one-input buffer stops the stage.
proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$iterm getIoType] {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    if {$inputs != 1 || $outputs != 1} {
      fail "hold trim: $name ([[$inst getMaster] getName]) is not a buffer"
    }
    lappend names $name
  }
  return [lsort -dictionary $names]
}

# Every mode at every corner, as {scene mode corner}. The first mode's scenes
# keep the corner names (read_constraints_after_tree).
proc hold_scenes {} {
  global timing_modes
  set defined {}
  foreach scene [sta::scenes] {
    lappend defined [$scene name]
  }
  set main_mode [lindex $timing_modes 0]
  set found {}
  foreach {mode files} $timing_modes {
    foreach corner [corner_names] {
      set name [expr {$mode eq $main_mode ? $corner : "${mode}_$corner"}]
      if {$name ni $defined} {
        fail "hold trim: mode $mode has no scene at $corner"
      }
      lappend found [list $name $mode $corner]
    }
  }
  return $found
}

# Worst setup and hold slack of each scene in ns. A scene without a timed
# path of either kind cannot judge a removal, so it stops the stage.
proc scene_slacks {scenes} {
  set slacks {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[lsearch -exact -index 0 $scenes $name] < 0} {
      continue
    }
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) > 1e-3 || abs($hold) > 1e-3} {
      fail "hold trim: scene $name has no timed setup or hold path"
    }
    dict set slacks $name [list [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  }
  if {[dict size $slacks] != [llength $scenes]} {
    fail "hold trim: [dict size $slacks] of [llength $scenes] scenes timed"
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Paths through the buffers
# ----------------------------------------------------------------------------

proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "output port"
  }
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return "SRAM pin"
  }
  switch [get_property $pin lib_pin_name] {
    SCD     { return "scan data pin" }
    SCE     { return "scan enable pin" }
    RESET_B { return "reset pin" }
    default { return "register data pin" }
  }
}

proc startpoint_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return "input port"
  }
  return register
}

# The worst hold path through each buffer to each of its endpoints in each
# scene, kept once however many buffers it passes. hold_path(id) holds
# {scene mode corner slack kind {buffer delay ...}}, and paths_of(buffer)
# the ids of the paths that pass it. A buffer with more endpoints than the
# search returns is kept, since a path that was not seen cannot be judged.
proc collect_hold_paths {buffers scenes path_limit} {
  global hold_path paths_of truncated
  array unset hold_path
  array unset paths_of
  array unset truncated
  array set seen {}
  set count 0
  foreach buffer $buffers {
    set paths_of($buffer) {}
  }
  foreach buffer $buffers {
    set output [get_pins $buffer/X]
    foreach entry $scenes {
      lassign $entry scene mode corner
      set paths [find_timing_paths -path_delay min -through $output -scenes $scene \
        -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $paths] >= $path_limit} {
        set truncated($buffer) 1
      }
      foreach path $paths {
        set delays {}
        set previous ""
        foreach point [get_property $path points] {
          set arrival [get_property $point arrival]
          if {$previous ne "" && [regexp {^(hold[0-9]+)/X$} [get_full_name [get_property $point pin]] -> name]} {
            lappend delays $name [expr {$arrival - $previous}]
          }
          set previous $arrival
        }
        set endpoint [get_property $path endpoint]
        set key "$scene [get_full_name $endpoint] [dict keys $delays]"
        if {[info exists seen($key)]} {
          continue
        }
        set seen($key) 1
        set kind "[startpoint_kind [get_property $path startpoint]] to [endpoint_kind $endpoint]"
        set hold_path($count) [list $scene $mode $corner [get_property $path slack] $kind $delays]
        foreach name [dict keys $delays] {
          if {[info exists paths_of($name)]} {
            lappend paths_of($name) $count
          }
        }
        incr count
      }
    }
  }
  return $count
}

# Slack of a path with the given buffers taken out
proc slack_without {id removed} {
  global hold_path
  lassign $hold_path($id) scene mode corner slack kind delays
  foreach {name delay} $delays {
    if {[dict exists $removed $name]} {
      set slack [expr {$slack - $delay}]
    }
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

# A buffer stays where taking it out, together with the buffers already
# chosen, leaves a path of some scene under the margin. Buffers are tried
# from the most slack without them down, so that of two in series the one
# that costs least is tried first. Each buffer kept gets the modes, worst
# corner, slack and kind of path that need it, and whether it is needed
# alone or only once others on its paths are out.
proc select_hold_trim {buffers margin kept_for_limits} {
  global paths_of truncated decision
  array unset decision

  set order {}
  foreach buffer $buffers {
    set alone 1e30
    foreach id $paths_of($buffer) {
      set alone [expr {min($alone, [slack_without $id [dict create $buffer 1]])}]
    }
    lappend order [list $buffer $alone]
  }
  set order [lsort -real -decreasing -index 1 $order]

  set removed [dict create]
  foreach entry $order {
    lassign $entry buffer alone
    if {[llength $paths_of($buffer)] == 0 || [info exists truncated($buffer)] || $buffer in $kept_for_limits} {
      continue
    }
    set trial [dict replace $removed $buffer 1]
    set fits 1
    foreach id $paths_of($buffer) {
      if {[slack_without $id $trial] < $margin} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set removed $trial
    }
  }

  foreach entry $order {
    lassign $entry buffer alone
    if {[dict exists $removed $buffer]} {
      set decision($buffer) [list removed none "" $alone "" "no mode under the margin"]
      continue
    }
    if {[llength $paths_of($buffer)] == 0} {
      set decision($buffer) [list kept none "" "" "" "no timed path"]
      continue
    }
    if {[info exists truncated($buffer)]} {
      set decision($buffer) [list kept none "" $alone "" "more endpoints than searched"]
      continue
    }
    if {$buffer in $kept_for_limits} {
      set decision($buffer) [list kept none "" $alone "" "removal broke a slew or load limit"]
      continue
    }
    set trial [dict replace $removed $buffer 1]
    set modes {}
    set worst 1e30
    set worst_corner ""
    set worst_kind ""
    foreach id $paths_of($buffer) {
      set slack [slack_without $id $trial]
      if {$slack >= $margin} {
        continue
      }
      lassign $::hold_path($id) scene mode corner
      if {$mode ni $modes} {
        lappend modes $mode
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_corner $corner
        set worst_kind [lindex $::hold_path($id) 4]
      }
    }
    set cause [expr {$alone < $margin ? "needed alone" : "needed once others are out"}]
    set decision($buffer) [list kept [join [mode_order $modes] ", "] $worst_corner $worst $worst_kind $cause]
  }
  return [dict keys $removed]
}

proc mode_order {modes} {
  global timing_modes
  set ordered {}
  foreach {mode files} $timing_modes {
    if {$mode in $modes} {
      lappend ordered $mode
    }
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

# remove_buffers with no instance takes out every buffer of the design, the
# clock tree's too, so the names are checked one by one first and the cell
# count after it.
proc remove_hold_buffers {names} {
  set block [ord::get_db_block]
  if {[llength $names] == 0} {
    return {}
  }
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "hold trim: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    fail "hold trim: [llength $cells] of [llength $names] buffers found by the timer"
  }

  set before [llength [$block getInsts]]
  remove_buffers $cells
  set after [llength [$block getInsts]]
  if {$before - $after != [llength $names]} {
    fail "hold trim: removing [llength $names] buffers took [expr {$before - $after}] cells"
  }
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      fail "hold trim: $name is still in the design"
    }
  }

  # Wires of the nets that are left are taken out for the router
  set rerouted {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  return $rerouted
}

# Master, place and connections of each buffer before it is removed, so that
# one can be put back as it was: the driving pin of its input net and the
# loads of its output net, as {instance pin} or a port name
proc record_hold_buffers {names} {
  global removed_buffer
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set driver {}
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set side [$iterm getIoType]
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] eq $name} {
          continue
        }
        set pin [list [[$other getInst] getName] [[$other getMTerm] getName]]
        if {$side eq "INPUT" && [$other getIoType] eq "OUTPUT"} {
          set driver $pin
        } elseif {$side eq "OUTPUT"} {
          lappend loads $pin
        }
      }
      foreach bterm [$net getBTerms] {
        if {$side eq "INPUT"} {
          set driver [list [$bterm getName]]
        } else {
          lappend loads [list [$bterm getName]]
        }
      }
    }
    if {[llength $driver] == 0} {
      fail "hold trim: $name has no driver"
    }
    set removed_buffer($name) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $driver $loads]
  }
}

proc recorded_pin {pin} {
  set block [ord::get_db_block]
  if {[llength $pin] == 1} {
    return [$block findBTerm [lindex $pin 0]]
  }
  set inst [$block findInst [lindex $pin 0]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [lindex $pin 1]]
}

# Slew and load violations as pin names
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Buffers of this pass whose removal left a net with a slew or load
# violation that was not there before: every removed buffer whose recorded
# driver or loads now stand on such a net
proc limit_breakers {names nets baseline violators} {
  global removed_buffer
  set block [ord::get_db_block]
  set broken {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_full_name [sta::db_to_sta_pin $iterm]]
      if {$pin ni $baseline && $pin in $violators} {
        lappend broken $name
        break
      }
    }
  }
  set breakers {}
  foreach buffer $names {
    lassign $removed_buffer($buffer) master x y orient driver loads
    foreach pin [list $driver {*}$loads] {
      set object [recorded_pin $pin]
      if {$object eq "NULL"} {
        continue
      }
      set net [$object getNet]
      if {$net ne "NULL" && [$net getName] in $broken} {
        lappend breakers $buffer
        break
      }
    }
  }

  # Removed buffers in series with one of these stood on the same net
  set grown 1
  while {$grown} {
    set grown 0
    foreach buffer $names {
      if {$buffer in $breakers} {
        continue
      }
      lassign $removed_buffer($buffer) master x y orient driver loads
      foreach pin [list $driver {*}$loads] {
        if {[lindex $pin 0] in $breakers} {
          lappend breakers $buffer
          set grown 1
          break
        }
      }
    }
  }
  return $breakers
}

# Puts removed buffers back at their places with their own connections. A
# buffer of the set that drove another of the set drives it again.
proc restore_hold_buffers {names} {
  global removed_buffer
  set block [ord::get_db_block]
  set nets {}
  array set output {}
  foreach name $names {
    lassign $removed_buffer($name) master x y orient driver loads
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
    set output($name) $net
    lappend nets [$net getName]
  }
  foreach name $names {
    lassign $removed_buffer($name) master x y orient driver loads
    set inst [$block findInst $name]
    if {[info exists output([lindex $driver 0])]} {
      set input $output([lindex $driver 0])
    } else {
      set object [recorded_pin $driver]
      if {$object eq "NULL" || [$object getNet] eq "NULL"} {
        fail "hold trim: driver $driver of $name is gone"
      }
      set input [$object getNet]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $input
      }
    }
    lappend nets [$input getName]
    foreach pin $loads {
      if {[info exists output([lindex $pin 0])]} {
        continue
      }
      set object [recorded_pin $pin]
      if {$object eq "NULL"} {
        fail "hold trim: load $pin of $name is gone"
      }
      $object disconnect
      $object connect $output($name)
    }
  }
  foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [lsort -unique $nets]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc rst_table {stream widths formats heading rows} {
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule " "]
  puts $stream $rule
  puts $stream [format [join $formats " "] {*}$heading]
  puts $stream $rule
  foreach row $rows {
    puts $stream [format [join $formats " "] {*}$row]
  }
  puts $stream $rule
  puts $stream ""
}

proc write_hold_trim_selection {file pass buffers margin path_count} {
  global decision
  array set by_group {}
  array set by_kind {}
  foreach buffer $buffers {
    lassign $decision($buffer) verdict modes corner slack kind cause
    incr by_group([list $verdict [expr {$modes eq "" ? "none" : $modes}] $cause])
    if {$verdict eq "kept" && $kind ne ""} {
      incr by_kind([list $kind $modes])
    }
  }

  set stream [open $file a]
  puts $stream "Pass $pass: [llength $buffers] hold buffers, $path_count hold paths, margin [format %.3f $margin] ns"
  puts $stream ""
  set rows {}
  foreach key [lsort [array names by_group]] {
    lappend rows [list {*}$key $by_group($key)]
  }
  rst_table $stream {8 20 36 8} {%-8s %-20s %-36s %8s} {Buffers "Modes that need it" Cause Count} $rows

  set rows {}
  foreach key [lsort [array names by_kind]] {
    lappend rows [list {*}$key $by_kind($key)]
  }
  if {[llength $rows] > 0} {
    rst_table $stream {40 20 8} {%-40s %-20s %8s} {"Path of a kept buffer" "Modes that need it" Count} $rows
  }

  puts $stream [format "%-10s %-21s %-8s %-20s %-16s %8s  %s" buffer master verdict modes corner slack cause]
  set block [ord::get_db_block]
  foreach buffer $buffers {
    lassign $decision($buffer) verdict modes corner slack kind cause
    set master [[[$block findInst $buffer] getMaster] getName]
    set text ""
    if {$slack ne ""} {
      set text [format %.3f $slack]
    }
    puts $stream [format "%-10s %-21s %-8s %-20s %-16s %8s  %s" $buffer $master $verdict \
      [expr {$modes eq "" ? "none" : $modes}] $corner $text $cause]
  }
  puts $stream ""
  close $stream
}

proc write_scene_slacks {file before after} {
  set rows {}
  dict for {scene figures} $before {
    lassign $figures setup_before hold_before
    lassign [dict get $after $scene] setup_after hold_after
    lappend rows [list $scene [format %.3f $setup_before] [format %.3f $setup_after] \
      [format %.3f $hold_before] [format %.3f $hold_after]]
  }
  set stream [open $file a]
  puts $stream "Worst slack by scene before and after, ns"
  puts $stream ""
  rst_table $stream {24 12 12 12 12} {%-24s %12s %12s %12s %12s} \
    {Scene "Setup before" "Setup after" "Hold before" "Hold after"} $rows
  close $stream
}
