# ----------------------------------------------------------------------------
# crossing_hold.tcl    hold on the in-phase crossings of shift mode
# ----------------------------------------------------------------------------

source flow/corners.tcl

set def_file    [setting_from_env CROSSING_DEF    $build_dir/$design.final.def]
set spef_file   [setting_from_env CROSSING_SPEF   ""]
set corner      [setting_from_env CROSSING_CORNER fast_1p32V_m40C]
set sdc_file    [setting_from_env CROSSING_SDC    constraints/shift.sdc]
set output_file [setting_from_env CROSSING_OUT    ""]

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    fail "crossing hold: no file '$file'"
  }
}
if {$output_file eq ""} {
  fail "crossing hold: CROSSING_OUT must name the output file"
}

# One corner a session, with the platform's cells as sign-off reads them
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
  fail "crossing hold: constraints: $message"
}
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_text line]} {
  fail "crossing hold: constraints: $line"
}
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Crossings between the clocks that the tester pulses together
# ----------------------------------------------------------------------------

proc flops_of {clock} {
  return [get_cells -filter "is_memory == 0" [all_registers -clock $clock]]
}

set stream [open $output_file w]
puts $stream "corner $corner"
puts $stream "sdc $sdc_file"
puts $stream "def $def_file"
puts $stream "spef $spef_file"

# A crossing with no timed hold path is written as missing, and the run then
# fails: its hold would still be cut
set missing 0
foreach {from to} {comp_clk core_clk core_clk comp_clk spi_sclk core_clk core_clk spi_sclk} {
  set paths [find_timing_paths -path_delay min -from [flops_of $from] -to [get_clocks $to] \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts $stream [format "crossing %s %s missing" $from $to]
    incr missing
    continue
  }
  set worst ""
  set below 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
    if {$slack < 0.0} {
      incr below
    }
  }
  puts $stream [format "crossing %s %s endpoints %d below_zero %d worst %.3f from %s to %s" \
    $from $to [llength $paths] $below [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $stream

if {$missing > 0} {
  fail "crossing hold: $missing crossings have no timed hold path in $sdc_file"
}
puts "crossing hold: written $output_file"
