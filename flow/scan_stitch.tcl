# ----------------------------------------------------------------------------
# scan_stitch.tcl    scan chains by location and scan enable tree
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 4_spares

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Positions and links
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_nets 0
proc output_net {inst pin} {
  global new_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$new_nets"]
    incr new_nets
    $iterm connect $net
  }
  return $net
}

# Scan data rides on functional nets: a pad's input, a register's output.
# A link longer than scan_link_length gets a buffer beside its source, so
# that the functional driver sees one pin and no long wire.
set link_master  [$db findMaster $scan_link_buffer]
set link_buffers 0
proc scan_link {net source target} {
  global scan_link_length link_master link_buffers
  lassign [centre $source] x y
  lassign [centre $target] target_x target_y
  if {abs($target_x - $x) + abs($target_y - $y) <= [dbu $scan_link_length]} {
    return $net
  }
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $link_master "scan_link_buffer_$link_buffers"]
  set output [odb::dbNet_create $block "scan_link_net_$link_buffers"]
  incr link_buffers
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Scan input k reaches the head of its chain through an AND gate with
# test_mode. The pad's net also carries functional data, in func into
# another clock's registers under a port budget of 3.5 ns; with the gate the
# scan path is constant there and exists only in the test modes, where its
# 20 ns budget leaves room for the hold delay that the head's clock
# insertion asks for. The gate stands beside the pad, so that the functional
# net sees one pin and no long wire.
set gate_master [$db findMaster $scan_in_gate]
set test_net    [[[pad_of_port $scan_test_port] findITerm p2c] getNet]
proc scan_in_gate {net pad chain} {
  global gate_master test_net
  lassign [centre $pad] x y
  set block  [ord::get_db_block]
  set gate   [odb::dbInst_create $block $gate_master "scan_in_gate_$chain"]
  set output [odb::dbNet_create $block "scan_in_net_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $output
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return [list $gate $output]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

array set flops_of {}
foreach {port count} $scan_chains {
  set flops_of($port) {}
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_of $inst]
  if {$clock eq ""} {
    fail "scan stitch: clock of [$inst getName] does not trace to a port"
  }
  lassign $clock port inverted
  if {![info exists flops_of($port)]} {
    fail "scan stitch: [$inst getName] is clocked by $port, which has no chain"
  }
  lappend flops_of($port) [list $inst $inverted {*}[centre $inst]]
}

# ----------------------------------------------------------------------------
# Order by location and cut into chains
# ----------------------------------------------------------------------------

# Flops are ordered in horizontal bands from north to south, west to east in
# one band and back in the next, and the order is cut into chains of equal
# length. Within its piece each chain then runs from the flop nearest its
# scan input pad to the nearest flop not yet taken, falling-edge flops
# first, so that no bit is taken twice in one shift cycle.
set core_top [[$block getCoreArea] yMax]
set band     [dbu $scan_band]

proc band_order {entries} {
  global core_top band
  set keyed {}
  foreach entry $entries {
    lassign $entry inst inverted x y
    set row [expr {($core_top - $y) / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc nearest_order {entries x y} {
  set ordered {}
  while {[llength $entries] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend ordered [lindex $entry 0]
    set x [lindex $entry 2]
    set y [lindex $entry 3]
  }
  return $ordered
}

set chains {}
set chain 0
foreach {port count} $scan_chains {
  set ordered [band_order $flops_of($port)]
  set total   [llength $ordered]
  set start   0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set piece  [lrange $ordered $start [expr {$start + $length - 1}]]
    set falling {}
    set rising  {}
    foreach entry $piece {
      if {[lindex $entry 1]} {
        lappend falling $entry
      } else {
        lappend rising $entry
      }
    }
    lassign [centre [pad_of_port "$scan_in_port\[$chain\]"]] x y
    set flops [nearest_order $falling $x $y]
    if {[llength $flops] > 0} {
      lassign [centre [lindex $flops end]] x y
    }
    lappend chains $port [concat $flops [nearest_order $rising $x $y]]
    incr start $length
    incr chain
  }
}

# A chain must not end on a synchronizer's first stage: the last flop that
# is not one takes the end.
set fixed_chains {}
foreach {port flops} $chains {
  set last [expr {[llength $flops] - 1}]
  if {[regexp $scan_sync_first [[lindex $flops $last] getName]]} {
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![regexp $scan_sync_first [[lindex $flops $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      fail "scan stitch: a $port chain holds only synchronizer first stages"
    }
    set moved [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $moved]]
  }
  lappend fixed_chains $port $flops
}
set chains $fixed_chains

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Scan input k is the core side of the comp_data[k] pad, behind its gate
# with test_mode. Scan output k is
# the A1 input of the multiplexer that drives the code_data[k] pad, which
# the RTL ties low until this point.
set stream [open $report_dir/scan_chains.txt w]
set chain 0
foreach {port flops} $chains {
  set in_pad [pad_of_port "$scan_in_port\[$chain\]"]

  set select [[output_mux "$scan_out_port\[$chain\]"] findITerm A1]
  set tie_net [$select getNet]
  $select disconnect

  lassign [scan_in_gate [[$in_pad findITerm p2c] getNet] $in_pad $chain] source previous
  foreach flop $flops {
    set scan_pin [$flop findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect [scan_link $previous $source $flop]
    set previous [output_net $flop Q]
    set source   $flop
  }
  $select connect [scan_link $previous $source [$select getInst]]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set length 0
  lassign [centre $in_pad] x y
  foreach flop [concat $flops [list [$select getInst]]] {
    lassign [centre $flop] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  puts $stream [format "chain %2d  %-9s %6d flops %8.0f um  last %s" $chain $port [llength $flops] \
    [microns $length] [[lindex $flops end] getName]]
  incr chain
}
close $stream

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Every scan enable, of flops and clock gates, hangs on a tree of buffers
# placed at the centres of their loads. Each level splits its pins along the
# longer side into as few groups as the levels below can serve at
# scan_fanout pins a buffer. The leaves drive only a compact group of pins
# at the shift clock, so they take the smallest buffer.
set enable_net [[[pad_of_port $scan_enable_port] findITerm p2c] getNet]
set buffer_master [$db findMaster $scan_buffer]
set leaf_master   [$db findMaster $scan_leaf_buffer]
set buffer_count 0

proc split_pins {pins parts} {
  if {$parts <= 1 || [llength $pins] <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach entry $pins {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set first  [expr {($parts + 1) / 2}]
  set cut    [expr {[llength $sorted] * $first / $parts}]
  return [concat \
    [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_pins [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc buffer_tree {net pins} {
  global scan_fanout buffer_master leaf_master buffer_count
  if {[llength $pins] <= $scan_fanout} {
    foreach entry $pins {
      [lindex $entry 0] connect $net
    }
    return
  }
  set block [ord::get_db_block]
  set below 1
  while {$below * $scan_fanout < [llength $pins]} {
    set below [expr {$below * $scan_fanout}]
  }
  set parts [expr {([llength $pins] + $below - 1) / $below}]
  foreach group [split_pins $pins $parts] {
    set xs 0
    set ys 0
    foreach entry $group {
      set xs [expr {$xs + [lindex $entry 1]}]
      set ys [expr {$ys + [lindex $entry 2]}]
    }
    set name   "scan_en_buffer_$buffer_count"
    set master [expr {[llength $group] <= $scan_fanout ? $leaf_master : $buffer_master}]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "scan_en_net_$buffer_count"]
    incr buffer_count
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    buffer_tree $output $group
  }
}

# Buffers that placement put on scan_en give way to the tree
set enable_pins {}
set old_buffers {}
set nets [list $enable_net 0]
while {[llength $nets] > 0} {
  lassign $nets net inverted
  set nets [lrange $nets 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$inverted} {
        fail "scan stitch: scan enable of [$inst getName] is inverted"
      }
      lappend enable_pins [list $iterm {*}[centre $inst]]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm X] getNet] $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
    } else {
      fail "scan stitch: scan_en reaches [$inst getName], which is no scan enable"
    }
  }
}
foreach entry $enable_pins {
  [lindex $entry 0] disconnect
}
foreach inst $old_buffers {
  set output [[lindex [$inst getITerms] end] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
buffer_tree $enable_net $enable_pins

set stream [open $report_dir/scan_chains.txt a]
puts $stream [format "scan link buffers %d" $link_buffers]
puts $stream [format "scan enable pins %d, buffers %d" [llength $enable_pins] $buffer_count]
close $stream

connect_supplies
save_stage 5_scan_stitch
