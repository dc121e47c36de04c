# ----------------------------------------------------------------------------
# report_hold_buffers.tcl    hold buffers by mode and path kind
# ----------------------------------------------------------------------------

source flow/corners.tcl

set def_file    [setting_from_env CHECK_DEF  $build_dir/$design.route.def]
set spef_file   [setting_from_env HOLD_SPEF  ""]
set report_file [setting_from_env HOLD_REPORT $report_dir/hold_buffers.txt]
set hold_corner [setting_from_env HOLD_CORNER fast_1p32V_m40C]

foreach file [list $def_file $spef_file] {
  if {$file eq "" || ![file readable $file]} {
    fail "hold buffers: no file '$file'"
  }
}

# ----------------------------------------------------------------------------
# Design at the fast corner, one scene a mode
# ----------------------------------------------------------------------------

read_views
set libraries [corner_libraries $hold_corner]
foreach file $libraries {
  read_liberty $file
}
read_def $def_file
read_spef -name $hold_corner $spef_file

set modes {}
foreach {mode files} $timing_modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries -spef $hold_corner
  foreach file $files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  lappend modes $mode
}

# ----------------------------------------------------------------------------
# Paths through each hold buffer
# ----------------------------------------------------------------------------

# Delay of the hold buffers along a path, from each one's input to its output
proc hold_delay {path} {
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival  [get_property $point arrival]
    if {$previous ne "" && [regexp {^(hold[0-9]+)/X$} $pin_name]} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $delay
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

set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]

# A mode needs a buffer when an endpoint's hold slack in that mode, less the
# delay of the hold buffers on its path, is negative. A buffer that no mode
# needs may still serve the margin that repair keeps on the routes.
array set needed {}
array set kind {}
array set worst {}
array set endpoints {}
array set example {}
set many_endpoints 0
foreach buffer $buffers {
  set output [get_pins $buffer/X]
  set needed($buffer) {}
  set worst($buffer) 1e30
  set kind($buffer) ""
  set reached {}
  foreach mode $modes {
    set paths [find_timing_paths -path_delay min -through $output -scenes $mode \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set mode_worst 1e30
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[lsearch -exact $reached $endpoint] < 0} {
        lappend reached $endpoint
      }
      set without [expr {[get_property $path slack] - [hold_delay $path]}]
      set mode_worst [expr {min($mode_worst, $without)}]
      if {$without < $worst($buffer)} {
        set worst($buffer) $without
        set kind($buffer) [path_kind $path]
        set endpoints($buffer) "$endpoint $mode"
      }
    }
    if {$mode_worst < 0.0} {
      lappend needed($buffer) $mode
    }
  }
  if {[llength $reached] > 1} {
    incr many_endpoints
  }
  if {[llength $reached] == 0} {
    set kind($buffer) "no timed path"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc need_of {buffer} {
  global needed worst eco_hold_margin
  if {[llength $needed($buffer)] > 0} {
    return [join $needed($buffer) ", "]
  }
  if {$worst($buffer) < $eco_hold_margin} {
    return "margin only"
  }
  return none
}

array set by_modes {}
array set by_kind {}
foreach buffer $buffers {
  incr by_modes([need_of $buffer])
  set key "$kind($buffer)|[need_of $buffer]"
  incr by_kind($key)
  if {![info exists example($key)]} {
    set example($key) $buffer
  }
}

proc rule {widths} {
  set parts {}
  foreach width $widths {
    lappend parts [string repeat = $width]
  }
  return [join $parts " "]
}

set stream [open $report_file w]
puts $stream "hold buffers: [llength $buffers] in $def_file, corner $hold_corner, parasitics $spef_file"
puts $stream "buffers with more than one timed endpoint: $many_endpoints"
puts $stream "margin of repair on the routes: $eco_hold_margin ns"
puts $stream ""

set widths {24 8}
puts $stream [rule $widths]
puts $stream [format "%-24s %8s" "Modes that need it" "Buffers"]
puts $stream [rule $widths]
foreach key [lsort [array names by_modes]] {
  puts $stream [format "%-24s %8d" $key $by_modes($key)]
}
puts $stream [format "%-24s %8d" total [llength $buffers]]
puts $stream [rule $widths]
puts $stream ""

set widths {44 24 8}
puts $stream [rule $widths]
puts $stream [format "%-44s %-24s %8s" "Path" "Modes that need it" "Buffers"]
puts $stream [rule $widths]
foreach key [lsort [array names by_kind]] {
  lassign [split $key |] path_kind path_modes
  puts $stream [format "%-44s %-24s %8d" $path_kind $path_modes $by_kind($key)]
}
puts $stream [rule $widths]
puts $stream ""

puts $stream [format "%-12s %-22s %9s  %-20s %s" buffer master slack modes "endpoint, worst mode"]
foreach buffer $buffers {
  set master [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
  set slack  [expr {$worst($buffer) < 1e29 ? [format %.3f $worst($buffer)] : "none"}]
  set where  [expr {[info exists endpoints($buffer)] ? $endpoints($buffer) : ""}]
  puts $stream [format "%-12s %-22s %9s  %-20s %s" $buffer $master $slack [need_of $buffer] $where]
}
puts $stream ""

# One path of each kind, in the mode that needs it most
foreach key [lsort [array names example]] {
  set buffer $example($key)
  if {![info exists endpoints($buffer)]} {
    continue
  }
  lassign $endpoints($buffer) endpoint mode
  puts $stream "example: $key, $buffer"
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $buffer/X] -to $endpoint -scenes $mode \
    -format full_clock -digits 3
  puts -nonewline $stream [sta::redirect_string_end]
}
close $stream
puts "hold buffers: [llength $buffers] reported in $report_file"
