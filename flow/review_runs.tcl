# ----------------------------------------------------------------------------
# review_runs.tcl    context loop, comp_clk sinks and code port slack
# ----------------------------------------------------------------------------

source flow/corners.tcl

set def_file    [setting_from_env REVIEW_DEF    $build_dir/$design.final.def]
set spef_file   [setting_from_env REVIEW_SPEF   ""]
set corner      [setting_from_env REVIEW_CORNER slow_1p08V_125C]
set output_file [setting_from_env REVIEW_OUT    ""]

foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    fail "review runs: no file '$file'"
  }
}
if {$output_file eq ""} {
  fail "review runs: REVIEW_OUT must name the output file"
}

# ----------------------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------------------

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
set status [catch {read_sdc constraints/func.sdc} message]
set sdc_text [sta::redirect_string_end]
if {$status} {
  fail "review runs: constraints: $message"
}
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_text line]} {
  fail "review runs: constraints: $line"
}
set_propagated_clock [all_clocks]
read_spef $spef_file

set stream [open $output_file w]
puts $stream "corner $corner"
puts $stream "def $def_file"
puts $stream "spef $spef_file"

proc names_matching {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp $pattern [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Context loop paths
# ----------------------------------------------------------------------------

# One worst setup path a group. A group whose start or end matches no pin,
# or that holds no constrained path, is written as missing.
proc loop_group {name from to} {
  global stream
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts $stream "loop $name missing"
    return
  }
  if {$from eq "any"} {
    set paths [find_timing_paths -to $to -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    puts $stream "loop $name missing"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $stream [format "loop %s %.3f %s %s" $name $slack $start $end]
}

# The loop binds at the slow corner, so it is reported there alone
if {$corner eq "slow_1p08V_125C"} {
  set context u_core.u_coding.u_context
  set coder_pins [names_matching [all_registers -data_pins] {^u_core\.u_coding\.u_mq\.}]

  set state_registers {}
  foreach memory {0 1 2} {
    set registers [names_matching [get_cells $context.u_ctx$memory.rdata*] "\\.u_ctx$memory\\.rdata\\\["]
    lappend state_registers {*}$registers
    loop_group state_ctx${memory}_to_coder $registers $coder_pins
  }

  foreach memory {0 1 2} {
    set sram $context.u_ctx$memory.u_sram
    set port_b [get_pins -quiet [list $sram/B_DIN* $sram/B_BM* $sram/B_MEN $sram/B_WEN]]
    set port_a [get_pins -quiet $sram/A_ADDR*]
    loop_group state_to_ctx${memory}_port_b $state_registers $port_b
    loop_group next_context_to_ctx${memory}_port_a any $port_a
  }
}

# ----------------------------------------------------------------------------
# comp_clk sinks
# ----------------------------------------------------------------------------

# Register clock pins, and the SRAM clock pins that comp_clk reaches through
# the queue wrappers' clock gates
set sinks [all_registers -clock comp_clk -clock_pins]
foreach instance [get_cells -quiet u_core.*u_sram] {
  foreach pin [get_pins -quiet [get_full_name $instance]/*CLK] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "comp_clk"} {
        lappend sinks $pin
      }
    }
  }
}
if {[llength $sinks] == 0} {
  puts $stream "sinks missing"
}

foreach pin $sinks {
  set name [get_full_name $pin]
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$instance getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set latency [get_property $pin arrival_max_rise]
  puts $stream [format "sink %s %.2f %.2f %.3f" $name $x $y $latency]
}

# ----------------------------------------------------------------------------
# Code port slack
# ----------------------------------------------------------------------------

foreach port [get_ports {code_data[*] code_valid code_ready}] {
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  puts $stream [format "port %s %s %s" [get_full_name $port] $setup $hold]
}

puts $stream "end"
close $stream
