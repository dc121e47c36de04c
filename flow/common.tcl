# ----------------------------------------------------------------------------
# common.tcl    libraries, constraints and checks shared by the stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $thread_count
file mkdir $build_dir $report_dir

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The layout takes the flow platform's views of the kit, which sign-off
# reads as well. The platform has no two-port SRAMs, so those come from the kit.
proc view_files {} {
  global kit_dir platform_dir sram_masters
  set files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
  foreach master $sram_masters {
    if {[file exists $platform_dir/lef/$master.lef]} {
      lappend files $platform_dir/lef/$master.lef
    } else {
      lappend files $kit_dir/sg13g2_sram/lef/$master.lef
    }
  }
  return $files
}

proc read_views {} {
  foreach file [view_files] {
    read_lef $file
  }
}

proc read_libraries {} {
  global kit_dir sram_masters corner_name
  read_views
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
  read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$corner_name.lib
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Router hooks
# ----------------------------------------------------------------------------

# What OpenROAD's own commands don't set is left to the layout tool's hook
# file (FLOW_HOOKS), which replaces these procs. Without it, estimates keep
# the platform's wire values and a stage that needs the rest stops.
proc stage_settings {} {}

proc estimate_settings {} {
  set_wire_values
}

proc hold_net_layers {net layers} {
  fail "layout: holding $net to $layers needs the router's hook file"
}

proc wiring_faults {} {
  fail "layout: counting wiring faults needs the router's hook file"
}

proc write_route_markers {file} {
  fail "layout: checking the routes alone needs the router's hook file"
}

proc tree_options {} {
  return {}
}

proc route_options {} {
  return {}
}

proc hold_options {} {
  return {}
}

proc report_corner_checks {corner args} {
  fail "layout: timing one corner of several needs the router's hook file"
}

proc report_corner_latency {clock corner} {
  fail "layout: clock latency at one corner of several needs the router's hook file"
}

proc write_mode_sdc {mode file} {
  fail "layout: writing the constraints of one mode needs the router's hook file"
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read is a name that matched nothing or a
# command that did not apply, so any warning stops the flow.
proc read_constraints {{files ""} {name read_sdc}} {
  global sdc_files report_dir
  if {$files eq ""} {
    set files $sdc_files
  }
  set text ""
  foreach file $files {
    sta::redirect_string_begin
    set status [catch {read_sdc $file} message]
    append text [sta::redirect_string_end]
    if {$status} {
      fail "constraints $file: $message"
    }
  }
  set stream [open $report_dir/$name.txt w]
  puts -nonewline $stream $text
  close $stream
  if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $text line]} {
    fail "constraints: $line"
  }
}

# The output port of a forwarded clock is the source of its generated clock
# and has nothing to constrain, so it alone is let through.
proc check_constraints {stage} {
  global report_dir
  sta::redirect_string_begin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set others [sta::redirect_string_end]
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [sta::redirect_string_end]

  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set open {}
  foreach line [split $endpoints "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [lsearch -exact $sources $name] < 0} {
      lappend open $name
    }
  }

  set stream [open $report_dir/$stage.check_setup.txt w]
  puts -nonewline $stream "$others$endpoints"
  close $stream
  if {[string trim $others] ne ""} {
    puts $others
    fail "$stage: check_setup found unclocked pins, loops or clock faults"
  }
  if {[llength $open] > 0} {
    fail "$stage: [llength $open] unconstrained endpoints, such as [lindex $open 0]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {stage} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [sram_instances] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "$stage: macro $name is not placed"
    }
    if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
      fail "$stage: macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        fail "$stage: macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$stage: macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        fail "$stage: macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set expected [expr {[match_lanes] + 5}]
  if {[llength $boxes] != 5 * $expected} {
    fail "$stage: found [expr {[llength $boxes] / 5}] SRAMs, expected $expected"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells and SRAMs count towards utilization. Pads, bond pads, I/O
# fillers and the core's fill cells do not.
proc area_class {master} {
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    return cell
  }
  return ""
}

# The master a cell of the synthesized netlist is counted at: its scan twin
# for every flip-flop outside the TAP, which the scan swap replaces
proc outline_master {inst} {
  global scan_flops scan_exclude
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $scan_flops $name] && ![regexp $scan_exclude [$inst getName]]} {
    return [[ord::get_db] findMaster [dict get $scan_flops $name]]
  }
  return $master
}

# Cell area, scan growth and SRAM area of a linked netlist, in um2
proc netlist_areas {block} {
  set cell_area  0.0
  set scan_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    switch [area_class $master] {
      macro {
        set macro_area [expr {$macro_area + $area}]
      }
      cell {
        set cell_area [expr {$cell_area + $area}]
        set scan_area [expr {$scan_area + [master_area [outline_master $inst]] - $area}]
      }
    }
  }
  return [list $cell_area $scan_area $macro_area]
}

# Core and die that these areas fill to the utilization target, rounded up
# to whole rows and then to the sites of a square core. The result is row
# height, site width, rows, sites and die side, in um.
proc outline_of_areas {cell_area scan_area macro_area} {
  global core_utilization site_name core_margin io_cell_depth bond_pad_depth seal_ring_width
  set site NULL
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      break
    }
  }
  if {$site eq "NULL"} {
    fail "no site $site_name in the libraries"
  }
  set row_height [microns [$site getHeight]]
  set site_width [microns [$site getWidth]]

  set core_side  [expr {sqrt(($cell_area + $scan_area + $macro_area) / $core_utilization)}]
  set core_rows  [expr {int(ceil($core_side / $row_height))}]
  set core_sites [expr {int(ceil($core_rows * $row_height / $site_width))}]
  set ring_depth [expr {$core_margin + $io_cell_depth + $bond_pad_depth + $seal_ring_width}]
  set die_side   [expr {ceil($core_sites * $site_width + 2.0 * $ring_depth)}]
  return [list $row_height $site_width $core_rows $core_sites $die_side]
}

# Core and die that a linked netlist would fill to the utilization target:
# cell area, scan growth, macro area, row height, site width, rows, sites and
# die side, in um
proc netlist_outline {block} {
  set areas [netlist_areas $block]
  return [concat $areas [outline_of_areas {*}$areas]]
}

# The same for the areas of the frozen netlist in the settings, which must
# give exactly the frozen rows, sites and die
proc frozen_outline {} {
  global frozen_cell_area frozen_scan_area frozen_macro_area
  global frozen_core_rows frozen_core_sites frozen_die_side
  set areas [list $frozen_cell_area $frozen_scan_area $frozen_macro_area]
  set outline [concat $areas [outline_of_areas {*}$areas]]
  lassign $outline - - - - - core_rows core_sites die_side
  if {$core_rows != $frozen_core_rows || $core_sites != $frozen_core_sites || $die_side != $frozen_die_side} {
    fail [format "the frozen netlist's areas give %d rows by %d sites and a %.0f um die, not the frozen %d by %d and %.0f um" \
      $core_rows $core_sites $die_side $frozen_core_rows $frozen_core_sites $frozen_die_side]
  }
  return $outline
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
  add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
  add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
  global_connect
}

proc check_supplies {stage} {
  global report_dir
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/$stage.$net.grid.rpt} message]} {
      fail "$stage: supply $net is not connected everywhere ($message)"
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Entries such as comp_data[0:7] stand for one port a bit
proc expand_pads {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}


proc pad_of_port {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} {
    fail "no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return $inst
    }
  }
  fail "port $port_name reaches no pad"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan output multiplexer that drives an output pad, also through the
# buffers and inverter pairs that placement put in
proc output_mux {port_name} {
  set net [[[pad_of_port $port_name] findITerm c2p] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master] && !$inverted} {
      return $inst
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "$port_name is not driven by a scan output multiplexer"
}

# A flop's clock is traced through buffers, inverters, clock gates and the
# input pad to a port. The result is the port and whether the flop takes the
# falling edge.
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set input pad
    } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set input CLK
    } elseif {[string match sg13g2_inv_* $master]} {
      set input A
      set inverted [expr {!$inverted}]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set input A
    } else {
      return {}
    }
    set net [[$inst findITerm $input] getNet]
  }
  return {}
}

# Consecutive stages of every synchronizer bit, as a list of synchronizer,
# bit, earlier stage and later stage
proc synchronizer_pairs {} {
  global sync_pattern
  array set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
      continue
    }
    if {[regexp $sync_pattern [string map {\\ ""} [$inst getName]] -> sync module stage bit]} {
      lappend stages($sync) [list $bit $stage $inst]
    }
  }
  set pairs {}
  foreach sync [lsort -dictionary [array names stages]] {
    foreach entry [lsort -dictionary -index 0 $stages($sync)] {
      lassign $entry bit stage inst
      set by_stage($bit,$stage) $inst
      set last($bit) [expr {[info exists last($bit)] ? max($last($bit), $stage) : $stage}]
    }
    foreach bit [lsort -dictionary [array names last]] {
      if {$last($bit) < 2} {
        fail "synchronizer $sync$bit has one stage"
      }
      for {set stage 1} {$stage < $last($bit)} {incr stage} {
        foreach index [list $stage [expr {$stage + 1}]] {
          if {![info exists by_stage($bit,$index)]} {
            fail "synchronizer $sync$bit has no stage $index"
          }
        }
        lappend pairs [list $sync $bit $by_stage($bit,$stage) $by_stage($bit,[expr {$stage + 1}])]
      }
    }
    array unset by_stage
    array unset last
  }
  return $pairs
}

proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um from the Q pin of one stage to the D pin of the
# next
proc stage_distance {earlier later} {
  lassign [pin_centre $earlier Q] x0 y0
  lassign [pin_centre $later D] x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc load_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Match lanes of the RTL, one bank each
# ----------------------------------------------------------------------------

proc match_lanes {} {
  set stream [open rtl/jb2_pkg.sv r]
  set text [read $stream]
  close $stream
  if {![regexp {parameter\s+int\s+N_LANES\s*=\s*(\d+)} $text -> lanes]} {
    fail "N_LANES not found in rtl/jb2_pkg.sv"
  }
  return $lanes
}
