# ----------------------------------------------------------------------------
# corners.tcl    slow, typical and fast views for the later stages
# ----------------------------------------------------------------------------

source flow/common.tcl

proc corner_names {} {
  global timing_corners
  set names {}
  foreach {corner io_corner sram_corner} $timing_corners {
    lappend names $corner
  }
  return $names
}

# Setup binds at the slow corner and hold at the fast one, so every stage
# from the clock tree on reads all three corners that sign-off times.
proc corner_libraries {corner} {
  global kit_dir sram_masters timing_corners
  foreach {name io_corner sram_corner} $timing_corners {
    if {$name eq $corner} {
      set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
                      $kit_dir/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
      foreach master $sram_masters {
        lappend files $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
      }
      return $files
    }
  }
  fail "no corner $corner"
}

# Setup binds at the slow corner and hold at the fast one, so every stage
# from the clock tree on reads all three corners that sign-off times.
proc load_stage_corners {name} {
  global build_dir
  read_views
  define_corners {*}[corner_names]
  foreach corner [corner_names] {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $build_dir/$name.odb
}

# Behind the built tree every mode is read, each timed at every corner, so
# that repair also sees shift hold and the test-mode reset paths. The first
# mode keeps the corner names for its scenes, the others are named
# mode_corner.
proc read_constraints_after_tree {} {
  global timing_modes
  set ::clock_tree_built 1
  lassign $timing_modes main_mode main_files
  set_mode $main_mode
  read_constraints
  set_propagated_clock [all_clocks]
  foreach {mode files} [lrange $timing_modes 2 end] {
    set_mode $mode
    foreach corner [corner_names] {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
    read_constraints $files read_sdc.$mode
    set_propagated_clock [all_clocks]
  }
  set_mode $main_mode
}

# Hold repair over every mode. Without the hook's options the repair also
# pads ends that meet the margin, whatever the margin, which after the tree
# took 80 buffers on ends that met (runs/hold_buffers.rst).
proc repair_hold {} {
  global hold_margin setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}[hold_options]
}

# Insertion delay and skew of each clock at each corner, counted from the
# pad pin, since the board's driving cell into the bond pad is no part of
# the chip's tree. The figures are taken once with the derates of the
# constraints and once without them, so the constraints must be read again
# before any further timing.
proc report_clock_figures {file} {
  set stream [open $file w]
  puts $stream [format "%-10s %-18s %-8s %8s %8s %8s" clock corner derates min max spread]
  set text ""
  foreach derate {on off} {
    if {$derate eq "off"} {
      set_timing_derate -early 1.0
      set_timing_derate -late  1.0
    }
    foreach clock {core_clk comp_clk spi_sclk jtag_tck} {
      set pad_pin "[[pad_of_port $clock] getName]/pad"
      foreach corner [corner_names] {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pad_pin
        report_corner_latency $clock $corner
        set latency [sta::redirect_string_end]
        append text "$clock $corner derates $derate\n$latency"
        if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $latency -> pad_early pad_late]
            && [regexp -line {^\s+([-\d.]+)\s+([-\d.]+) latency$} $latency -> low high]} {
          set low  [expr {$low - $pad_early}]
          set high [expr {$high - $pad_late}]
          puts $stream [format "%-10s %-18s %-8s %8.3f %8.3f %8.3f" $clock $corner $derate $low $high [expr {$high - $low}]]
        }
      }
    }
  }
  puts $stream "\n$text"
  close $stream
}

# Setup and hold at the register data pins other than the scan pins, at the
# macro inputs and at the output ports, apart from the figures of all
# endpoints, whose worst is often a scan data pin
proc functional_endpoints {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SCD SCE}} {
      lappend pins $pin
    }
  }
  return [concat $pins [all_outputs]]
}

proc slack_sums {pins property} {
  set worst 1e30
  set total 0.0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

proc report_timing_summary {file} {
  set functional [functional_endpoints]
  lassign [slack_sums $functional slack_max] setup_wns setup_tns
  lassign [slack_sums $functional slack_min] hold_wns hold_tns
  set stream [open $file w]
  puts $stream [format "%-34s %10s ns" "setup WNS, all endpoints" [sta::format_time [sta::worst_slack_cmd max] 3]]
  puts $stream [format "%-34s %10s ns" "setup TNS, all endpoints" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
  puts $stream [format "%-34s %10.3f ns" "setup WNS, functional endpoints" $setup_wns]
  puts $stream [format "%-34s %10.3f ns" "setup TNS, functional endpoints" $setup_tns]
  puts $stream [format "%-34s %10s ns" "hold WNS, all endpoints" [sta::format_time [sta::worst_slack_cmd min] 3]]
  puts $stream [format "%-34s %10s ns" "hold TNS, all endpoints" [sta::format_time [sta::total_negative_slack_cmd min] 3]]
  puts $stream [format "%-34s %10.3f ns" "hold WNS, functional endpoints" $hold_wns]
  puts $stream [format "%-34s %10.3f ns" "hold TNS, functional endpoints" $hold_tns]
  puts $stream [format "%-34s %10d" "cells" [llength [[ord::get_db_block] getInsts]]]
  puts $stream ""
  puts $stream [format "%-34s %10s %10s" "scene" "setup" "hold"]
  foreach scene [sta::scenes] {
    puts $stream [format "%-34s %10s %10s" [$scene name] \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  }
  sta::redirect_string_begin
  foreach corner [corner_names] {
    puts "corner $corner"
    report_corner_checks $corner -path_delay max -to $functional -group_path_count 20 -format end
    report_corner_checks $corner -path_delay min -group_path_count 20 -format end
  }
  report_checks -path_delay max -to $functional -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts -nonewline $stream [sta::redirect_string_end]
  close $stream
}

# The core clock trunk: the nets from the core_clk pad through the single
# buffers placed by the clock tree stage, up to the root's input. Antenna
# diodes on the trunk do not count as loads.
proc trunk_nets {} {
  set net   [[[pad_of_port core_clk] findITerm p2c] getNet]
  set found {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_* [$inst getName]]} {
      break
    }
    lappend found [$net getName]
    set net [[$inst findITerm X] getNet]
  }
  if {[llength $found] == 0} {
    fail "no core clock trunk behind the core_clk pad"
  }
  return $found
}

# Sets the routing layers: the trunk nets alone reach the trunk's top layer,
# and every other net is held to the signal or clock layers by net, since
# the detailed router may otherwise lift a slow net onto any open layer.
proc set_layers_by_net {} {
  global signal_layers clock_layers trunk_layers
  lassign [split $clock_layers -] clock_bottom
  lassign [split $trunk_layers -] trunk_bottom trunk_top
  set_routing_layers -signal $signal_layers -clock $clock_bottom-$trunk_top
  set trunk [trunk_nets]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact $trunk [$net getName]] >= 0} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      hold_net_layers [$net getName] $clock_layers
    } else {
      hold_net_layers [$net getName] $signal_layers
    }
  }
  foreach net $trunk {
    hold_net_layers $net $trunk_layers
  }
  return $trunk_top
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Detailed routing of every signal net with antenna repair, and the time it
# took. Held to their layers, nets still step onto TopMetal1 where they
# cross the edge of an SRAM. While routing, TopMetal1 is therefore blocked
# everywhere but in a corridor around the trunk's run north from the pad,
# that is around the pins of every trunk net but the last one, which runs
# east on Metal5 to the root.
proc route_signals {} {
  global signal_layers trunk_corridor antenna_rounds antenna_cell antenna_margin report_dir
  lassign [split $signal_layers -] signal_bottom
  set trunk_top [set_layers_by_net]
  set trunk     [trunk_nets]

  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set margin [dbu $trunk_corridor]
  set xs {}
  set ys {}
  foreach name [lrange $trunk 0 end-1] {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set top_layer [[ord::get_db_tech] findLayer $trunk_top]
  set blockages {}
  foreach {bx0 by0 bx1 by1} [list \
    [$die xMin] [$die yMin] $x0         [$die yMax] \
    $x1         [$die yMin] [$die xMax] [$die yMax] \
    $x0         $y1         $x1         [$die yMax] \
    $x0         [$die yMin] $x1         $y0] {
    lappend blockages [odb::dbObstruction_create $block $top_layer $bx0 $by0 $bx1 $by1]
  }

  set started [clock seconds]

  # The router's own antenna cure lifts a net onto the layer above its wire
  # for a bridge, which is TopMetal1 for a net on Metal5, so antennas are
  # cured here with diodes and the changed nets routed again.
  detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer    $trunk_top \
    -output_drc           $report_dir/detail_route.drc.rpt \
    -verbose 1 \
    {*}[route_options]

  # The trunk nets are kept from repair, but their long TopMetal1 runs need
  # diodes at the repeater inputs like any other net
  unset_dont_touch $trunk
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    check_antennas
    if {[ant::antenna_violation_count] == 0} {
      break
    }
    # Diodes first; a net that diodes leave over the ratio then takes a
    # bridge or a repeater, which stay below TopMetal1 while it is blocked
    if {$round == 1} {
      repair_antennas $antenna_cell -diode_only -ratio_margin $antenna_margin
    } else {
      repair_antennas $antenna_cell -ratio_margin $antenna_margin
    }
    detailed_placement
    connect_supplies
    detailed_route \
      -bottom_routing_layer $signal_bottom \
      -top_routing_layer    $trunk_top \
      -output_drc           $report_dir/detail_route.drc.rpt \
      -verbose 1 \
      {*}[route_options]
  }

  set_dont_touch $trunk
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  return [expr {[clock seconds] - $started}]
}

# Routed wires are extracted in OpenROAD on the DEF, as sign-off extracts
# them. The router's own extraction counts the bond pads' plates as 1.62 pF
# of wire on every port net, where sign-off sees none (runs/port_paths.rst),
# and reads 5% more capacitance on the other nets.
proc extract_routes {name} {
  global report_dir thread_count
  set def_file  $report_dir/$name.def
  set spef_file $report_dir/$name.spef
  write_def $def_file
  if {[catch {exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file \
                openroad -exit -no_splash -threads $thread_count flow/extract.tcl \
                > $report_dir/$name.extract.log 2>@1} message]} {
    fail "extraction of $name failed, see $report_dir/$name.extract.log"
  }
  if {![file exists $spef_file] || [file size $spef_file] == 0} {
    fail "extraction of $name wrote no SPEF"
  }
  read_spef $spef_file
}

proc count_in_file {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line $pattern [read $stream]]
  close $stream
  return $count
}

# Router markers, antennas, wiring and the trunk layer of a routed stage
# whose DEF is written, then its timing on extracted wires
proc report_routing {stage saved seconds} {
  global report_dir build_dir platform_dir trunk_layers
  lassign [split $trunk_layers -] trunk_bottom trunk_top
  set trunk [trunk_nets]

  write_route_markers $report_dir/$stage.check.rpt
  set markers [count_in_file $report_dir/$stage.check.rpt {^violation type}]
  check_antennas -report_file $report_dir/$stage.antenna.rpt
  set antennas [ant::antenna_violation_count]
  set faults [wiring_faults]

  # Only the core clock trunk may have wire on its top layer
  set stream [open $build_dir/$saved.def]
  set net    ""
  set strays {}
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {$in_nets && [string first " $trunk_top " $line] >= 0 && [lsearch -exact $trunk $net] < 0} {
      lappend strays $net
    }
  }
  close $stream
  set strays [lsort -unique $strays]

  extract_routes $stage
  report_timing_summary $report_dir/$stage.txt
  report_clock_figures  $report_dir/$stage.clocks.txt

  set stream [open $report_dir/$stage.txt a]
  puts $stream [format "%-34s %10d" "router markers" $markers]
  puts $stream [format "%-34s %10d" "antenna violations" $antennas]
  puts $stream [format "%-34s %10d" "wiring faults" $faults]
  puts $stream [format "%-34s %10d" "other nets on $trunk_top" [llength $strays]]
  puts $stream [format "%-34s %10d s" "detailed route time" $seconds]
  close $stream

  puts [exec head -20 $report_dir/$stage.txt]
  puts [exec tail -6 $report_dir/$stage.txt]

  if {[llength $strays] > 0} {
    fail "$stage: [llength $strays] nets beside the trunk use $trunk_top, such as [lindex $strays 0]"
  }
}
