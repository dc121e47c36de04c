# ----------------------------------------------------------------------------
# port_timing.tcl    port arcs of the final layout at one corner
# ----------------------------------------------------------------------------

source flow/corners.tcl

set corner      [setting_from_env PORT_CORNER [lindex [corner_names] 0]]
set spef_file   [setting_from_env PORT_SPEF   ""]
set sdc_file    [setting_from_env PORT_SDC    ""]
set report_file [setting_from_env PORT_REPORT ""]
set points      [setting_from_env PORT_POINTS board]
set report_dir  [file dirname $report_file]

foreach file [list $spef_file $sdc_file] {
  if {![file exists $file]} {
    fail "port timing: no file '$file'"
  }
}
if {$points ni {board table}} {
  fail "port timing: PORT_POINTS must be board or table, not '$points'"
}
file mkdir $report_dir

# Sign-off reads the platform's copy of the cell library, whose pin loads
# have no ranges, and the kit's own copy times these paths up to 0.04 ns
# slower, so the platform's is read here
read_views
set pad_library ""
foreach file [corner_libraries $corner] {
  if {[string match sg13g2_stdcell_* [file tail $file]]} {
    set file $platform_dir/lib/[file tail $file]
  }
  if {[string match sg13g2_io_* [file tail $file]]} {
    set pad_library $file
  }
  read_liberty $file
}
read_def $build_dir/$design.final.def
read_spef $spef_file
read_constraints [list $sdc_file] read_sdc.ports_$corner

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

# Every input is driven by the same board cell and every output sees the same
# load in the constraints. Those values are the board point, which the
# model's tables also hold as an index.
set stream [open $sdc_file r]
set sdc_text [read $stream]
close $stream
set drive_pattern {^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? -input_transition_rise ([\d.]+) -input_transition_fall ([\d.]+) }
if {![regexp -line $drive_pattern $sdc_text -> board_cell board_pin board_transition board_fall]
    || ![regexp -line {^set_load -pin_load ([\d.]+) } $sdc_text -> board_load]} {
  fail "port timing: no board driving cell or load in $sdc_file"
}
if {$board_transition != $board_fall} {
  fail "port timing: the board cell has different rise and fall transitions"
}

if {$points eq "table"} {
  set transitions [lsort -real -unique [list $board_transition 0.25 0.75]]
  set loads       [lsort -real -unique [list 1.0 3.0 $board_load 8.0]]
} else {
  set transitions [list $board_transition]
  set loads       [list $board_load]
}

proc drive_ports {ports transition} {
  global board_cell board_pin
  set_driving_cell -lib_cell $board_cell -pin $board_pin \
    -input_transition_rise $transition -input_transition_fall $transition $ports
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set clock_ports {}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_full_name $clock]
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] eq "input"} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_ports [get_full_name $port]
  }
}

# A reset port is one that the constraints bound by a max_delay alone, so
# that every path from it ends under that bound
set reset_ports {}
foreach port $data_ports {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100]
  set bounded [llength $ends]
  foreach end $ends {
    if {![$end is_path_delay]} {
      set bounded 0
    }
  }
  if {$bounded} {
    lappend reset_ports $port
  }
}

set output_ports {}
foreach port [all_outputs] {
  lappend output_ports [get_full_name $port]
}

# ----------------------------------------------------------------------------
# Arcs at the board point
# ----------------------------------------------------------------------------

# An arc is a port, a clock and that clock's edge. Ports held by case
# analysis find no paths and get no arcs.
drive_ports [get_ports $clock_ports] $board_transition
drive_ports [get_ports $data_ports] $board_transition
set_load -pin_load $board_load [get_ports $output_ports]

set check_arcs {}
foreach port $data_ports {
  if {$port in $reset_ports} {
    continue
  }
  foreach clock $clock_names {
    foreach edge {rise fall} {
      if {[llength [find_timing_paths -from [get_ports $port] -${edge}_to [get_clocks $clock] -path_delay min_max]]} {
        lappend check_arcs [list $port $clock $edge]
      }
    }
  }
}

set delay_arcs {}
set forwarded_ports {}
foreach port $output_ports {
  set found 0
  foreach clock $clock_names {
    foreach edge {rise fall} {
      if {[llength [find_timing_paths -${edge}_from [get_clocks $clock] -to [get_ports $port] -path_delay min_max]]} {
        lappend delay_arcs [list $port $clock $edge]
        set found 1
      }
    }
  }
  if {!$found} {
    lappend forwarded_ports $port
  }
}

# ----------------------------------------------------------------------------
# Path reports at every point
# ----------------------------------------------------------------------------

proc path_report {arguments} {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full -fields {slew cap} -digits 4
  return [sta::redirect_string_end]
}

proc driving_pad {port} {
  set pads [get_pins -quiet -of_objects [get_nets $port] -filter "direction==output"]
  if {[llength $pads] != 1} {
    fail "port timing: $port has no single driving pad"
  }
  return $pads
}

# Arrival and transition at the pad that drives an output, from the edge of
# the clock that launches it
proc pad_arrival {port clock edge out_edge delay} {
  set pad [driving_pad $port]
  set edge_time 0.0
  if {$edge eq "fall"} {
    set edge_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
  }
  set arrival [expr {[get_property $pad arrival_${delay}_$out_edge] - $edge_time}]
  return [list $arrival [get_property $pad slew_$delay]]
}

set stream [open $report_file w]
puts $stream "# corner $corner points $points board $board_cell $board_transition $board_load"
puts $stream "# pads $pad_library"

# Port loads as the board's cell sees them
foreach port [concat $clock_ports $data_ports $output_ports] {
  sta::redirect_string_begin
  report_net -digits 4 $port
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    fail "port timing: no capacitance of $port"
  }
  puts $stream "@ load $port [expr {$high eq {} ? $low : $high}]"
}

foreach clock_transition $transitions {
  drive_ports [get_ports $clock_ports] $clock_transition

  # Setup, hold, recovery and removal at each data transition
  set_load -pin_load $board_load [get_ports $output_ports]
  foreach data_transition $transitions {
    drive_ports [get_ports $data_ports] $data_transition
    foreach arc $check_arcs {
      lassign $arc port clock edge
      foreach data_edge {rise fall} {
        foreach delay {max min} {
          puts $stream "@ check $port $clock $edge $data_edge $delay $clock_transition $data_transition"
          puts $stream [path_report [list -${data_edge}_from [get_ports $port] -${edge}_to [get_clocks $clock] \
                                          -path_delay $delay]]
        }
      }
    }
  }

  # Clock to output at each load
  drive_ports [get_ports $data_ports] $board_transition
  foreach load $loads {
    set_load -pin_load $load [get_ports $output_ports]
    foreach arc $delay_arcs {
      lassign $arc port clock edge
      foreach out_edge {rise fall} {
        foreach delay {max min} {
          set text [path_report [list -${edge}_from [get_clocks $clock] -${out_edge}_to [get_ports $port] \
                                      -path_delay $delay -unconstrained]]

          # A path under a max_delay that ignores clock latency starts at the
          # register, and its min path is unconstrained, so its arc is taken
          # from the arrival at the pad, which holds the clock latency
          if {[regexp {clock network delay} $text]} {
            puts $stream "@ delay $port $clock $edge $out_edge $delay $clock_transition $load"
          } else {
            puts $stream "@ pad $port $clock $edge $out_edge $delay $clock_transition $load\
                          [pad_arrival $port $clock $edge $out_edge $delay]"
          }
          puts $stream $text
        }
      }
    }

    # A forwarded clock has no data path. Its arc is the clock arrival at
    # the pad that drives the port.
    foreach port $forwarded_ports {
      set clocks [get_property [driving_pad $port] clocks]
      if {[llength $clocks] != 1} {
        fail "port timing: $port carries [llength $clocks] clocks"
      }
      set clock [lindex $clocks 0]
      if {[get_full_name [get_property $clock sources]] ni $clock_ports} {
        fail "port timing: the clock at $port does not enter at a port"
      }
      foreach edge {rise fall} {
        foreach delay {max min} {
          puts $stream "@ forward $port [get_full_name $clock] $edge $edge $delay $clock_transition $load\
                        [pad_arrival $port [get_full_name $clock] $edge $edge $delay]"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------

# Every bounded path of each reset at the board point, one for each endpoint
# and edge of the pad, as sign-off times them
drive_ports [get_ports $clock_ports] $board_transition
drive_ports [get_ports $data_ports] $board_transition
set_load -pin_load $board_load [get_ports $output_ports]
foreach port $reset_ports {
  foreach edge {rise fall} {
    puts $stream "@ bound $port $edge"
    puts $stream [path_report [list -${edge}_from [get_ports $port] -path_delay max \
                                    -group_path_count 100000 -endpoint_path_count 1]]
  }
}

# The bound gives no clock edge to state an arc against. For the model, the
# bound and its hold cut are taken off, and each reset is timed from the edge
# of one clock at a time into the asynchronous pins of that clock's
# registers, as recovery and removal checks. The bounded paths above must
# already be written, since the constraints are not restored.
if {[llength $reset_ports]} {
  unset_path_exceptions -setup -from [get_ports $reset_ports]
  unset_path_exceptions -hold  -from [get_ports $reset_ports]
}

proc reset_pins {clock edge} {
  return [all_registers -async_pins -${edge}_clock [get_clocks $clock]]
}

set reset_arcs {}
foreach port $reset_ports {
  foreach clock $clock_names {
    set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    foreach edge {rise fall} {
      set pins [reset_pins $clock $edge]
      if {[llength $pins] && [llength [find_timing_paths -from [get_ports $port] -to $pins -path_delay min_max]]} {
        lappend reset_arcs [list $port $clock $edge]
      }
    }
    unset_input_delay -clock [get_clocks $clock] [get_ports $port]
  }
}

foreach clock_transition $transitions {
  drive_ports [get_ports $clock_ports] $clock_transition
  foreach data_transition $transitions {
    drive_ports [get_ports $reset_ports] $data_transition
    foreach arc $reset_arcs {
      lassign $arc port clock edge
      set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
      set pins [reset_pins $clock $edge]
      foreach data_edge {rise fall} {
        foreach delay {max min} {
          puts $stream "@ check $port $clock $edge $data_edge $delay $clock_transition $data_transition"
          puts $stream [path_report [list -${data_edge}_from [get_ports $port] -to $pins -path_delay $delay]]
        }
      }
      unset_input_delay -clock [get_clocks $clock] [get_ports $port]
    }
  }
}
close $stream
puts [format "%-40s %12d bytes" [file tail $report_file] [file size $report_file]]
