# ----------------------------------------------------------------------------
# path_classes.tcl    worst setup path of each class of the timing plan
# ----------------------------------------------------------------------------

# The classes of the specification's speed grade section (section 14): one
# worst setup path each, from a routed DEF and its parasitics at one corner
# and mode. The core clock's period is that of the constraints read, so a
# layout can be timed again at another period by giving other constraints.
# A class whose endpoints match no pin, or that holds no constrained path,
# is written as missing, and the reader (signoff/path_classes.py) fails on it.

source flow/corners.tcl

set def_file    [setting_from_env CLASSES_DEF    $build_dir/$design.final.def]
set spef_file   [setting_from_env CLASSES_SPEF   ""]
set corner      [setting_from_env CLASSES_CORNER slow_1p08V_125C]
set mode        [setting_from_env CLASSES_MODE   func]
set sdc_file    [setting_from_env CLASSES_SDC    constraints/$mode.sdc]
set output_file [setting_from_env CLASSES_OUT    ""]

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    fail "path classes: no file '$file'"
  }
}
if {$output_file eq ""} {
  fail "path classes: CLASSES_OUT must name the output file"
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
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set sdc_text [sta::redirect_string_end]
if {$status} {
  fail "path classes: constraints: $message"
}
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_text line]} {
  fail "path classes: constraints: $line"
}
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc names_matching {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp $pattern [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

# Register data pins, the clock gates' enables, the SRAMs' inputs other than
# their clocks, and the output ports
set register_pins {}
set reset_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "RESET_B"} {
    lappend reset_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set gate_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} {
    lappend gate_pins {*}[get_pins -quiet [get_full_name $cell]/GATE]
  }
}
set sram_cells {}
set sram_pins {}
foreach inst [sram_instances] {
  set cell [get_cells [$inst getName]]
  lappend sram_cells $cell
  foreach pin [get_pins -quiet [get_full_name $cell]/*] {
    if {[get_property $pin direction] eq "input" && ![regexp {CLK$} [get_property $pin lib_pin_name]]} {
      lappend sram_pins $pin
    }
  }
}

set classes [list \
  sram_read    "SRAM reads into their registers"   sram  {} \
  sram_inputs  "SRAM address, data and enables"    to    $sram_pins \
  context_loop "decode context loop"               to    [names_matching $register_pins {^u_core\.u_coding\.u_(context|mq)\.}] \
  lanes        "match lane control"                to    [names_matching $register_pins {^u_core\.u_search\.g_lane\[}] \
  clock_gates  "clock-gate enables"                to    $gate_pins \
  reduction    "reduction"                         to    [names_matching $register_pins {^u_core\.u_search\.u_reduce\.}] \
  window       "reference window"                  to    [names_matching $register_pins {^u_core\.u_coding\.u_reference\.}] \
  coder        "coder and emitter"                 to    [names_matching $register_pins {^u_core\.u_coding\.u_(coder|emit)\.}] \
  parser       "parser and candidate buffers"      to    [names_matching $register_pins {^u_core\.u_search\.u_(parser|candidate)\.}] \
  registers    "registers, interrupt and resets"   to    [concat [names_matching $register_pins {^u_core\.u_(regs|spi|resets)\.}] [get_ports irq]] \
  port_logic   "port clock logic and queues"       to    [names_matching $register_pins {^u_core\.u_(port_rx|port_tx|in_queue|out_queue)\.}] \
  test         "TAP and BIST control"              to    [names_matching $register_pins {^u_core\.u_(tap|mbist)\.}] \
  resets       "reset recovery"                    to    $reset_pins \
  ports        "port paths"                        ports [all_outputs] \
]

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

set stream [open $output_file w]
puts $stream "corner $corner"
puts $stream "mode $mode"
puts $stream "sdc $sdc_file"
puts $stream "def $def_file"
puts $stream "spef $spef_file"
foreach clock [all_clocks] {
  puts $stream [format "clock %s %.3f" [get_name $clock] [get_property $clock period]]
}

set sram_names [lmap cell $sram_cells {get_full_name $cell}]

proc is_sram {pin} {
  global sram_names
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return 0
  }
  return [expr {[string range $name 0 [expr {$slash - 1}]] in $sram_names}]
}

proc write_path {name path} {
  global stream
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  set start_name [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_name   [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  puts $stream [format "class %s %.3f %s %s %s %s" $name $slack $start_name $end_name \
    [get_full_name $start] [get_full_name $end]]
}

# A class taken by its endpoints starts at a register or an input, and
# leaves out paths from an SRAM, which are the SRAM read class, so that a
# read does not hide the class's own logic.
set starts {}
foreach pin [all_registers -clock_pins] {
  if {![is_sram $pin]} {
    lappend starts $pin
  }
}
lappend starts {*}[all_inputs]
foreach {name title kind pins} $classes {
  puts $stream "title $name $title"
  if {$kind eq "sram"} {
    set paths [find_timing_paths -from $sram_cells -path_delay max -group_path_count 1 -sort_by_slack]
  } elseif {[llength $pins] == 0} {
    puts $stream "class $name missing"
    continue
  } else {
    set paths [find_timing_paths -from $starts -to $pins -path_delay max -group_path_count 200 \
                 -endpoint_path_count 1 -sort_by_slack]
  }
  set found 0
  foreach path $paths {
    if {$kind ne "sram" && [is_sram [get_property $path startpoint]]} {
      continue
    }
    if {$kind ne "ports" && $kind ne "sram" && [get_property $path endpoint_clock] eq ""} {
      continue
    }
    write_path $name $path
    set found 1
    break
  }
  if {!$found} {
    puts $stream "class $name missing"
  }
}

# Port paths: from every input port as well
set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] > 0} {
  write_path ports_in [lindex $paths 0]
} else {
  puts $stream "class ports_in missing"
}

puts $stream "end"
close $stream
