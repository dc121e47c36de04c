# ----------------------------------------------------------------------------
# port_load.tcl    bond pad capacitance and port slack at one corner
# ----------------------------------------------------------------------------

source flow/common.tcl

set def_file  [setting_from_env PORT_DEF    $build_dir/$design.final.def]
set spef_file [setting_from_env PORT_SPEF   ""]
set corner    [setting_from_env PORT_CORNER slow_1p08V_125C]
set ports     {code_ready comp_ready comp_data[0] comp_valid code_data[0] code_valid}

if {$spef_file eq "" || ![file exists $spef_file]} {
  fail "port load: PORT_SPEF must name a SPEF of the corner, not '$spef_file'"
}

array set pad_views {
  slow_1p08V_125C  slow_1p08V_3p0V_125C
  fast_1p32V_m40C  fast_1p32V_3p6V_m40C
}
array set sram_views {
  slow_1p08V_125C  slow_1p08V_125C
  fast_1p32V_m40C  fast_1p32V_m55C
}

read_views
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$pad_views($corner).lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_views($corner).lib
}
read_def $def_file
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Drawn capacitance of the bond pad
# ----------------------------------------------------------------------------

# The bond pad's pin is a plate on Metal2 to TopMetal2. Only the lowest
# plate faces the substrate, so it gives the capacitance; the sum over every
# plate bounds it from above.
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $bond_pad]
set plates {}
foreach mterm [$pad_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set width  [microns [expr {[$box xMax] - [$box xMin]}]]
      set height [microns [expr {[$box yMax] - [$box yMin]}]]
      set area_cap [expr {$width * $height * [$layer getCapacitance]}]
      set edge_cap [expr {2.0 * ($width + $height) * [$layer getEdgeCapacitance]}]
      lappend plates [list [$layer getRoutingLevel] [$layer getName] [expr {$area_cap + $edge_cap}]]
    }
  }
}
set plates [lsort -integer -index 0 $plates]
set lowest [lindex $plates 0]
set bound 0.0
foreach plate $plates {
  puts [format "port load: bond pad plate %-10s %8.4f pF" [lindex $plate 1] [lindex $plate 2]]
  set bound [expr {$bound + [lindex $plate 2]}]
}
set plate_cap [lindex $lowest 2]
puts [format "port load: bond pad %.4f pF on %s, at most %.4f pF over every plate" $plate_cap [lindex $lowest 1] $bound]

# ----------------------------------------------------------------------------
# Wire on the port nets
# ----------------------------------------------------------------------------

foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set wired [expr {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0}]
  puts [format "port load: %-14s wire in the layout: %s" $port [expr {$wired ? "yes" : "none"}]]
}

# ----------------------------------------------------------------------------
# Slack as read, and with the bond pad's plates added
# ----------------------------------------------------------------------------

proc port_slacks {tag} {
  global ports
  foreach port $ports {
    set pin [get_ports $port]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts [format "port load: %-12s %-14s setup %7.3f ns  hold %7.3f ns" $tag $port $setup $hold]
  }
}

# The sign-off parasitics hold no wire on these nets, so the plates go in as
# the wire load of each output net. The timer takes no such load on an
# input port's net, so the inputs are only listed.
port_slacks "as read"
foreach port $ports {
  if {[get_property [get_ports $port] direction] eq "output"} {
    set_load $bound [get_nets $port]
  }
}
port_slacks "plates added"
puts "port load: plates added to the output nets only; inputs unchanged"
