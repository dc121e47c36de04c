# ----------------------------------------------------------------------------
# utilization.tcl    frozen outline and the cell area added since
# ----------------------------------------------------------------------------

source flow/common.tcl

set def_file [setting_from_env CHECK_DEF $build_dir/$design.route.def]
set failed 0

proc verdict {pass message} {
  global failed
  if {$pass} {
    puts "PASS utilization $message"
  } else {
    puts "FAIL utilization $message"
    set failed 1
  }
}

foreach file [list $netlist $def_file] {
  if {![file readable $file]} {
    puts "FAIL utilization: no file $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Frozen outline and the synthesized netlist
# ----------------------------------------------------------------------------

read_libraries
read_verilog $netlist
link_design $design

# The outline comes from the frozen netlist's areas in flow/settings.tcl.
# The synthesized netlist gives the cells that the layout started from.
lassign [frozen_outline] frozen_cell frozen_scan frozen_macro row_height site_width core_rows core_sites die_side
set core_w [expr {$core_sites * $site_width}]
set core_h [expr {$core_rows * $row_height}]
lassign [netlist_areas [ord::get_db_block]] cell_area scan_area macro_area

# Each cell of the netlist by name, with the area it was counted at
array set start_master {}
array set start_area   {}
set start_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[area_class [$inst getMaster]] eq "cell"} {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_area([$inst getName])   [master_area [outline_master $inst]]
    incr start_count
  }
}
set start_total [expr {$cell_area + $scan_area}]

puts [format "utilization: frozen netlist of %.2f um2 cells, %.2f um2 more as scan twins and %.2f um2 of SRAMs" \
  $frozen_cell $frozen_scan $frozen_macro]
puts [format "utilization: at %.0f%% they give a core of %d rows by %d sites (%.2f x %.2f um) and a die of %.0f um" \
  [expr {100.0 * $core_utilization}] $core_rows $core_sites $core_w $core_h $die_side]
puts [format "utilization: %s has %d cells of %.2f um2, %.2f um2 more as scan twins, and %.2f um2 of SRAMs" \
  $netlist $start_count $cell_area $scan_area $macro_area]
puts [format "  frozen utilization %.2f%% of that core after rounding" \
  [expr {100.0 * ($frozen_cell + $frozen_scan + $frozen_macro) / ($core_w * $core_h)}]]
puts [format "  synthesized utilization %.2f%% of that core" \
  [expr {100.0 * ($start_total + $macro_area) / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The DEF goes into a database of its own, beside the netlist
set layout [odb::dbDatabase_create]
foreach file [view_files] {
  odb::read_lef $layout $file
}
if {[catch {odb::read_def [$layout getTech] $def_file} message] || [$layout getChip] eq "NULL"} {
  puts "FAIL utilization: $def_file cannot be read ($message)"
  exit 1
}
set block [[$layout getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# The core is the box of the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "FAIL utilization: $def_file has no rows"
  exit 1
}
set core_x0 [[[lindex $rows 0] getBBox] xMin]
set core_y0 [[[lindex $rows 0] getBBox] yMin]
set core_x1 [[[lindex $rows 0] getBBox] xMax]
set core_y1 [[[lindex $rows 0] getBBox] yMax]
foreach row $rows {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set def_core_w [expr {double($core_x1 - $core_x0) / $dbu}]
set def_core_h [expr {double($core_y1 - $core_y0) / $dbu}]
set die [$block getDieArea]
set def_die_w [expr {double([$die dx]) / $dbu}]
set def_die_h [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline verdicts
# ----------------------------------------------------------------------------

# Sizes are compared in database units, in which rows and sites are whole
proc same_length {a b} {
  global dbu
  return [expr {round($a * $dbu) == round($b * $dbu)}]
}

set layout_figures [format "core %.2f x %.2f um, die %.2f x %.2f um" $def_core_w $def_core_h $def_die_w $def_die_h]
verdict [expr {[same_length $def_core_w $core_w] && [same_length $def_core_h $core_h]
               && [same_length $def_die_w $die_side] && [same_length $def_die_h $die_side]}] \
  [format "outline of %s: %s, against %.2f x %.2f um and %.0f um from the frozen netlist's areas" \
    $def_file $layout_figures $core_w $core_h $die_side]

verdict [expr {[same_length $def_core_w $frozen_core_width] && [same_length $def_core_h $frozen_core_height]
               && [same_length $def_die_w $frozen_die_side] && [same_length $def_die_h $frozen_die_side]}] \
  [format "frozen outline: %s, against %.2f x %.2f um and %.0f um in flow/settings.tcl" \
    $layout_figures $frozen_core_width $frozen_core_height $frozen_die_side]

# ----------------------------------------------------------------------------
# Cell area by cause
# ----------------------------------------------------------------------------

# Cells that the netlist lacks are told apart by the names that the flow's
# stages give them, tie and antenna cells by their masters, except the
# spare groups' ties, which count with the spares. Tie cells that
# placement copies per load take the load's name.
set cause_names {
  clock   {^clkbuf_ ^clock_(root|turn|channel)[0-9]*$ ^comp_clk_root[0-9]*$}
  hold    {^hold[0-9]+$}
  buffers {^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|clone)[0-9]+$}
  remap   {^remap[0-9]+$}
  scan    {^scan_en_buffer_[0-9]+$ ^scan_link_buffer_[0-9]+$ ^scan_in_gate_[0-9]+$}
}
set causes {
  start    "synthesized netlist, scan twins"
  clock    "clock tree and repeaters"
  hold     "hold buffers"
  buffers  "repair buffers"
  remap    "repair, restructured logic"
  resized  "repair, resizing"
  removed  "repair, cells removed"
  antenna  "antenna diodes"
  tie      "tie cells"
  spares   "spare cells and their ties"
  scan     "scan enable tree, links, gates"
  unknown  "no known cause"
}
foreach {cause label} $causes {
  set added($cause)   0
  set removed($cause) 0
  set area($cause)    0.0
}
set added(start) $start_count
set area(start)  $start_total

proc count_cell {cause delta {removal 0}} {
  global added removed area
  if {$removal} {
    incr removed($cause)
  } else {
    incr added($cause)
  }
  set area($cause) [expr {$area($cause) + $delta}]
}

set routed_area  0.0
set routed_count 0
set routed_macro 0.0
set unknown_names {}
array set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class  [area_class $master]
  if {$class eq ""} {
    continue
  }
  set cell_area_now [master_area $master]
  if {$class eq "macro"} {
    set routed_macro [expr {$routed_macro + $cell_area_now}]
    continue
  }
  set routed_area [expr {$routed_area + $cell_area_now}]
  incr routed_count

  set name        [$inst getName]
  set master_name [$master getName]
  if {[info exists start_master($name)]} {
    set present($name) 1
    set delta [expr {$cell_area_now - $start_area($name)}]
    if {abs($delta) > 1e-6} {
      count_cell resized $delta
    }
    continue
  }

  if {[regexp $spare_name_pattern $name]} {
    set cause spares
  } elseif {$master_name eq $antenna_cell} {
    set cause antenna
  } elseif {[string match sg13g2_tie* $master_name]} {
    set cause tie
  } else {
    set cause unknown
    foreach {group patterns} $cause_names {
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          set cause $group
        }
      }
    }
  }
  if {$cause eq "unknown"} {
    lappend unknown_names "$name ($master_name)"
  }
  count_cell $cause $cell_area_now
}

# Netlist cells that the flow took out, such as the synthesis buffers that
# placement removes and the tie cells that it copies per load
foreach name [array names start_master] {
  if {![info exists present($name)]} {
    set cause [expr {[string match sg13g2_tie* $start_master($name)] ? "tie" : "removed"}]
    count_cell $cause [expr {-$start_area($name)}] 1
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area   [expr {$def_core_w * $def_core_h}]
set utilization [expr {100.0 * ($routed_area + $routed_macro) / $core_area}]
puts [format "  routed utilization %.2f%%: %d cells %.2f um2 and SRAMs %.2f um2 in a core of %.2f um2" \
  $utilization $routed_count $routed_area $routed_macro $core_area]
puts [format "  %-32s %8s %8s %14s %8s" cause cells removed "area (um2)" "points"]
set sum   0.0
set after 0.0
foreach {cause label} $causes {
  set sum [expr {$sum + $area($cause)}]
  if {$cause ne "start"} {
    set after [expr {$after + $area($cause)}]
  }
  puts [format "  %-32s %8d %8d %14.2f %8.2f" $label $added($cause) $removed($cause) $area($cause) \
    [expr {100.0 * $area($cause) / $core_area}]]
}
puts [format "  %-32s %8s %8s %14.2f %8.2f" "added after synthesis" "" "" $after [expr {100.0 * $after / $core_area}]]
puts [format "  %-32s %8d %8s %14.2f %8.2f" "routed cells" $routed_count "" $sum [expr {100.0 * $sum / $core_area}]]

verdict [expr {[llength $unknown_names] == 0}] \
  [format "causes: %d cells of no known cause%s" [llength $unknown_names] \
    [expr {[llength $unknown_names] ? ", such as [join [lrange $unknown_names 0 2] {, }]" : ""}]]
verdict [expr {abs($sum - $routed_area) < 0.01}] \
  [format "area: the synthesized netlist and the causes add up to %.2f um2 against %.2f um2 routed" $sum $routed_area]
verdict [expr {abs($routed_macro - $macro_area) < 0.01}] \
  [format "SRAMs: %.2f um2 routed against %.2f um2 in the netlist" $routed_macro $macro_area]

exit $failed
