# ----------------------------------------------------------------------------
# report_hold_buffers.tcl    hold buffers by mode, corner, stage and cause
# ----------------------------------------------------------------------------

source flow/corners.tcl

set def_file    [setting_from_env CHECK_DEF      $build_dir/$design.route.def]
set report_file [setting_from_env HOLD_REPORT    $report_dir/hold_buffers.txt]
set stage_dir   [setting_from_env HOLD_STAGE_DIR [file dirname $def_file]]

# Sign-off checks hold at these two corners, each with its own extraction
set hold_corners [list \
  fast_1p32V_m40C [setting_from_env HOLD_SPEF      ""] \
  slow_1p08V_125C [setting_from_env HOLD_SPEF_SLOW ""]]
set fast_corner [lindex $hold_corners 0]
set slow_corner [lindex $hold_corners 2]

# Stage DEFs in flow order. A buffer belongs to the first that holds it, and
# one that none holds was placed by the ECO.
set stage_defs [list \
  "after the tree" $stage_dir/7_post_cts.def \
  "global route"   $stage_dir/8_global_route.def \
  "detailed route" $stage_dir/9_detail_route.def]
set last_stage ECO

foreach {corner file} $hold_corners {
  if {$file eq "" || ![file readable $file]} {
    fail "hold buffers: no SPEF '$file' for corner $corner"
  }
}
foreach file [list $def_file {*}[dict values $stage_defs]] {
  if {![file readable $file]} {
    fail "hold buffers: no file '$file'"
  }
}

# ----------------------------------------------------------------------------
# Stage that inserted each buffer
# ----------------------------------------------------------------------------

proc def_hold_buffers {file} {
  set stream [open $file]
  set names {}
  set section 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set section 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set section 2
      break
    } elseif {$section == 1 && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  if {$section != 2} {
    fail "hold buffers: no COMPONENTS section in $file"
  }
  return $names
}

array set stage {}
foreach {name file} $stage_defs {
  foreach buffer [def_hold_buffers $file] {
    if {![info exists stage($buffer)]} {
      set stage($buffer) $name
    }
  }
}

# ----------------------------------------------------------------------------
# Design at every corner, one scene a mode and corner
# ----------------------------------------------------------------------------

read_views
foreach corner [corner_names] {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}
read_def $def_file
foreach {corner file} $hold_corners {
  read_spef -name $corner $file
}

set modes {}
foreach {mode files} $timing_modes {
  set_mode $mode
  foreach {corner file} $hold_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
  }
  foreach file $files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  lappend modes $mode
}

set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]

set removed 0
foreach buffer [array names stage] {
  if {[lsearch -exact -sorted -dictionary $buffers $buffer] < 0} {
    incr removed
  }
}
foreach buffer $buffers {
  if {![info exists stage($buffer)]} {
    set stage($buffer) $last_stage
  }
}

# ----------------------------------------------------------------------------
# Paths through each hold buffer
# ----------------------------------------------------------------------------

# Delay of one hold buffer and of all hold buffers along a path, each from
# its input to its output
proc hold_delays {path buffer} {
  set own 0.0
  set all 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival  [get_property $point arrival]
    if {$previous ne "" && [regexp {^(hold[0-9]+)/X$} $pin_name -> name]} {
      set all [expr {$all + $arrival - $previous}]
      if {$name eq $buffer} {
        set own [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  return [list $own $all]
}

# Worst path through the buffer to each endpoint in one scene, each as
# {endpoint slack slack_without_buffer slack_without_hold_buffers path}
proc buffer_paths {buffer scene} {
  set found {}
  foreach path [find_timing_paths -path_delay min -through [get_pins $buffer/X] -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lassign [hold_delays $path $buffer] own all
    set slack [get_property $path slack]
    lappend found [list [get_full_name [get_property $path endpoint]] \
      $slack [expr {$slack - $own}] [expr {$slack - $all}] $path]
  }
  return $found
}

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_* $master]} {
    return sram
  }
  switch [get_property $pin lib_pin_name] {
    SCD     { return scan_in }
    SCE     { return scan_enable }
    RESET_B { return reset }
    default { return data }
  }
}

proc path_kind {path} {
  set start [pin_kind [get_property $path startpoint]]
  set end   [pin_kind [get_property $path endpoint]]
  set source [expr {$start eq "port" ? "input port" : "register"}]
  switch $end {
    scan_in {
      return [expr {$start eq "port" ? "scan input port to a chain head's SI pin" : "scan shift into a chain's SI pin"}]
    }
    scan_enable {
      return "$source to a scan enable pin"
    }
    reset {
      return "$source to a reset pin"
    }
    sram {
      return "$source to an SRAM pin"
    }
    port {
      return "$source to an output port"
    }
  }
  if {$start eq "port"} {
    return "input port to register"
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  if {$start_clock ne "NULL" && $end_clock ne "NULL"
      && [get_property $start_clock name] eq [get_property $end_clock name]} {
    return "register to register, one clock"
  }
  return "register to register, across clocks"
}

# A mode needs a buffer at a corner when an endpoint's hold slack in that
# mode and corner, less the delay of the hold buffers on its path, is
# negative. The kind of path is taken at the fast corner, as before the
# slow corner was timed.
array set needed {}
array set corner_worst {}
array set worst {}
array set kind {}
array set endpoints {}
array set example {}
set many_endpoints 0
foreach buffer $buffers {
  set kind($buffer) "no timed path"
  set reached {}
  foreach {corner file} $hold_corners {
    set worst($buffer,$corner) {}
    set needed($buffer,$corner) {}
    set corner_worst($buffer,$corner) 1e30
    foreach mode $modes {
      set mode_worst 1e30
      foreach found [buffer_paths $buffer ${mode}_$corner] {
        lassign $found endpoint slack alone without path
        if {$endpoint ni $reached} {
          lappend reached $endpoint
        }
        set mode_worst [expr {min($mode_worst, $without)}]
        if {$worst($buffer,$corner) eq "" || $without < [lindex $worst($buffer,$corner) 4]} {
          set worst($buffer,$corner) [list $endpoint ${mode}_$corner $slack $alone $without]
          if {$corner eq $fast_corner} {
            set kind($buffer) [path_kind $path]
          }
        }
      }
      if {$mode_worst < 0.0} {
        lappend needed($buffer,$corner) $mode
      }
      set corner_worst($buffer,$corner) [expr {min($corner_worst($buffer,$corner), $mode_worst)}]
    }
  }
  set endpoints($buffer) [llength $reached]
  if {[llength $reached] > 1} {
    incr many_endpoints
  }
}

proc need_at {buffer corner} {
  global needed corner_worst eco_hold_margin
  if {[llength $needed($buffer,$corner)] > 0} {
    return [join $needed($buffer,$corner) ", "]
  }
  if {$corner_worst($buffer,$corner) < $eco_hold_margin} {
    return "margin only"
  }
  return none
}

proc needed_at {buffer corner} {
  return [expr {[need_at $buffer $corner] ni {none "margin only"}}]
}

# One path of each kind, in the scene that needs it most, taken before the
# estimate replaces the extracted parasitics
set examples ""
foreach buffer $buffers {
  set key "$kind($buffer)|[need_at $buffer $fast_corner]"
  if {[info exists example($key)] || $worst($buffer,$fast_corner) eq ""} {
    continue
  }
  set example($key) $buffer
  lassign $worst($buffer,$fast_corner) endpoint scene
  append examples "example: $key, $buffer\n"
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $buffer/X] -to $endpoint -scenes $scene \
    -format full_clock -digits 3
  append examples [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Cause of each buffer that no mode needs at the fast corner
# ----------------------------------------------------------------------------

# Repair before routing mends the ends that miss hold on its estimate, so
# such a buffer is timed again on the placement estimate of the routed
# netlist, less the delay of the hold buffers on each path. The estimate
# scenes take no SPEF and cover the typical corner as well, since repair
# timed it too. They are added only now, since every scene is timed at each
# update, which took the extracted timing from 12 to 15 minutes.
set estimate_scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner [corner_names] {
    define_scene ${mode}_${corner}_estimate -mode $mode -liberty [corner_libraries $corner]
    lappend estimate_scenes ${mode}_${corner}_estimate
  }
}
set_wire_values
estimate_settings
estimate_parasitics -placement

array set estimate {}
array set cause {}
foreach buffer $buffers {
  if {[needed_at $buffer $fast_corner]} {
    continue
  }
  set estimate($buffer) {}
  foreach scene $estimate_scenes {
    foreach found [buffer_paths $buffer $scene] {
      lassign $found endpoint slack alone without
      if {$estimate($buffer) eq "" || $without < [lindex $estimate($buffer) 1]} {
        set estimate($buffer) [list $scene $without]
      }
    }
  }
  if {$estimate($buffer) eq ""} {
    fail "hold buffers: $buffer has no timed path on the estimate"
  }
  set estimate_slack [lindex $estimate($buffer) 1]
  if {[needed_at $buffer $slow_corner]} {
    set cause($buffer) "needed at the slow corner"
  } elseif {$stage($buffer) eq $last_stage && [need_at $buffer $fast_corner] eq "margin only"} {
    set cause($buffer) "margin of the ECO"
  } elseif {$stage($buffer) eq $last_stage} {
    set cause($buffer) "ECO extraction met"
  } elseif {$estimate_slack < 0.0 && $endpoints($buffer) > 1} {
    set cause($buffer) "estimate missed, several ends"
  } elseif {$estimate_slack < 0.0} {
    set cause($buffer) "estimate missed, routes meet"
  } else {
    set cause($buffer) "estimate met"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

array set by_modes {}
array set by_kind {}
array set by_corners {}
array set by_cause {}
foreach buffer $buffers {
  set fast [need_at $buffer $fast_corner]
  set slow [need_at $buffer $slow_corner]
  incr by_modes($fast)
  set key "$kind($buffer)|$fast"
  incr by_kind($key)
  set slow_class [expr {[needed_at $buffer $slow_corner] ? "needed" : $slow}]
  incr by_corners($fast|$slow_class)
  if {[info exists cause($buffer)]} {
    incr by_cause($cause($buffer)|$stage($buffer)|$fast)
  }
}

proc rule {widths} {
  set parts {}
  foreach width $widths {
    lappend parts [string repeat = $width]
  }
  return [join $parts " "]
}

proc table {stream widths formats heading rows} {
  set line [format [join $formats " "] {*}$heading]
  puts $stream [rule $widths]
  puts $stream $line
  puts $stream [rule $widths]
  foreach row $rows {
    puts $stream [format [join $formats " "] {*}$row]
  }
  puts $stream [rule $widths]
  puts $stream ""
}

set stream [open $report_file w]
puts $stream "hold buffers: [llength $buffers] in $def_file"
foreach {corner file} $hold_corners {
  puts $stream "corner $corner, parasitics $file"
}
puts $stream "stage DEFs: [join [dict values $stage_defs] {, }]"
puts $stream "buffers with more than one timed endpoint: $many_endpoints"
puts $stream "buffers of a stage DEF that the routed DEF no longer holds: $removed"
puts $stream "margin of repair on the routes: $eco_hold_margin ns"
puts $stream ""

puts $stream "By mode at $fast_corner"
set rows {}
foreach key [lsort [array names by_modes]] {
  lappend rows [list $key $by_modes($key)]
}
lappend rows [list total [llength $buffers]]
table $stream {24 8} {%-24s %8s} {"Modes that need it" Buffers} $rows

puts $stream "By kind of path at $fast_corner"
set rows {}
foreach key [lsort [array names by_kind]] {
  lappend rows [list {*}[split $key |] $by_kind($key)]
}
table $stream {44 24 8} {%-44s %-24s %8s} {Path "Modes that need it" Buffers} $rows

puts $stream "At $fast_corner against $slow_corner"
set rows {}
foreach key [lsort [array names by_corners]] {
  lappend rows [list {*}[split $key |] $by_corners($key)]
}
table $stream {24 14 8} {%-24s %-14s %8s} {"Fast: modes" "Slow" Buffers} $rows

puts $stream "Cause of each buffer that no mode needs at $fast_corner"
set rows {}
foreach key [lsort [array names by_cause]] {
  lappend rows [list {*}[split $key |] $by_cause($key)]
}
table $stream {30 14 12 8} {%-30s %-14s %-12s %8s} {Cause Stage "Fast" Buffers} $rows

# Slack of the buffer's worst path at the fast corner as routed, without
# that buffer alone and without every hold buffer on the path, then the
# last of these at the slow corner and on the estimate
set heading [list buffer master stage fast slow ends slack "w/o it" "w/o all" slow estimate cause endpoint scene kind]
set formats {%-10s %-21s %-14s %-18s %-18s %4s %7s %7s %7s %7s %8s  %-29s %s %s %s}
puts $stream [format [join $formats " "] {*}$heading]
foreach buffer $buffers {
  set master [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
  lassign {"" "" "" "" "" "" "" ""} endpoint scene slack alone without slow_without estimate_slack buffer_cause
  if {$worst($buffer,$fast_corner) ne ""} {
    lassign $worst($buffer,$fast_corner) endpoint scene slack alone without
    set slack   [format %.3f $slack]
    set alone   [format %.3f $alone]
    set without [format %.3f $without]
  }
  if {$worst($buffer,$slow_corner) ne ""} {
    set slow_without [format %.3f [lindex $worst($buffer,$slow_corner) 4]]
  }
  if {[info exists cause($buffer)]} {
    set estimate_slack [format %.3f [lindex $estimate($buffer) 1]]
    set buffer_cause $cause($buffer)
  }
  puts $stream [format [join $formats " "] $buffer $master $stage($buffer) \
    [need_at $buffer $fast_corner] [need_at $buffer $slow_corner] $endpoints($buffer) \
    $slack $alone $without $slow_without $estimate_slack $buffer_cause $endpoint $scene "($kind($buffer))"]
}
puts $stream ""

puts -nonewline $stream $examples
close $stream
puts "hold buffers: [llength $buffers] reported in $report_file"
