# ----------------------------------------------------------------------------
# check_floorplan.tcl    placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/common.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 52.0
set target_min_halo    5.0
set target_strip_width 1600.0
set target_pin_channel 20.0
set target_chains      {core_clk 12 comp_clk 1 spi_sclk 1}
set target_fanout      8
set target_signal_top  Metal5
set target_clock_top   TopMetal1
set target_supply      {Metal1 Metal5 TopMetal1 TopMetal2}

# Ports by edge, and core supply pads (VDD and VSS pairs) by edge
set target_edges {
  north {comp_clk comp_data comp_valid comp_ready}
  east  {code_clk code_data code_valid code_ready}
  south {core_clk rst_n spi_sclk spi_cs_n spi_mosi scan_en test_mode jtag_tck jtag_tms jtag_tdi jtag_trst_n spi_miso irq jtag_tdo}
  west  {}
}
set target_supply_pairs {north 1 east 1 south 2 west 2}

# Synchronizers of the specification (section 9.3), with their bits
set target_sync_distance 20.0
set target_synchronizers {
  u_core.u_in_queue.u_sync_wr_gray     9
  u_core.u_in_queue.u_sync_rd_gray     9
  u_core.u_out_queue.u_sync_wr_gray    9
  u_core.u_out_queue.u_sync_rd_gray    9
  u_core.u_regs.u_sync_toggle          1
  u_core.u_port_rx.u_sync_controls     2
  u_core.u_port_tx.u_sync_lock         1
  u_core.u_mbist.u_request_sync        1
  u_core.u_mbist.u_comp_request_sync   1
  u_core.u_mbist.u_done_sync           1
  u_core.u_tap.u_status_sync           2
  u_core.u_resets.u_sync_comp_seen     1
  u_core.u_resets.u_sync_core          1
  u_core.u_resets.u_sync_comp          1
  u_core.u_resets.u_sync_core_jtag     1
  u_core.u_resets.u_sync_core_dp       1
  u_core.u_resets.u_sync_comp_dp       1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set def_file [setting_from_env CHECK_DEF $build_dir/$design.place.def]

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "  FAIL  $text"
}

read_libraries
read_def $def_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "check: $def_file"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The outline is held to the sizes frozen in the settings, never to one
# derived from the netlist being placed, because a later netlist (with
# inferred clock gates, say) has another cell area but must keep the die.
foreach name {frozen_core_rows frozen_core_sites frozen_core_width frozen_core_height frozen_die_side} {
  if {![info exists $name]} {
    puts "CHECK FAIL: flow/settings.tcl gives no $name"
    exit 1
  }
}

set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "CHECK FAIL: $def_file has no rows"
  exit 1
}
set row_box    [[lindex $rows 0] getBBox]
set core_x0    [$row_box xMin]
set core_y0    [$row_box yMin]
set core_x1    [$row_box xMax]
set core_y1    [$row_box yMax]
set row_levels {}
foreach row $rows {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
  lappend row_levels [$box yMin]
}
set site_width  [[[lindex $rows 0] getSite] getWidth]
set core_rows   [llength [lsort -unique -integer $row_levels]]
set core_sites  [expr {double($core_x1 - $core_x0) / $site_width}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

puts [format "  core %d rows by %g sites (%.2f x %.2f um), die %.2f x %.2f um" $core_rows $core_sites \
  [microns $core_width] [microns $core_height] [microns [$die dx]] [microns [$die dy]]]
puts [format "  frozen outline %d rows by %d sites (%.2f x %.2f um), die %.0f um" $frozen_core_rows \
  $frozen_core_sites $frozen_core_width $frozen_core_height $frozen_die_side]
if {$core_rows != $frozen_core_rows || $core_sites != $frozen_core_sites} {
  problem [format "core of %d rows by %g sites is not the frozen %d by %d" $core_rows $core_sites \
    $frozen_core_rows $frozen_core_sites]
}
if {$core_width != [dbu $frozen_core_width] || $core_height != [dbu $frozen_core_height]} {
  problem [format "core of %.2f x %.2f um is not the frozen %.2f x %.2f um" [microns $core_width] \
    [microns $core_height] $frozen_core_width $frozen_core_height]
}
if {[$die dx] != [dbu $frozen_die_side] || [$die dy] != [dbu $frozen_die_side]} {
  problem [format "die of %.2f x %.2f um is not the frozen %.0f um square" [microns [$die dx]] \
    [microns [$die dy]] $frozen_die_side]
}
if {abs($core_utilization * 100.0 - $target_utilization) > 0.01} {
  problem "floorplan setting core_utilization $core_utilization is not the target of $target_utilization%"
}

# Placed utilization is a figure, since repair and the tree add cells after
# the outline is fixed
set used 0.0
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || $type eq "COVER"} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set used [expr {$used + double($x1 - $x0) * ($y1 - $y0)}]
  if {$type ne "BLOCK"} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / (double($core_width) * $core_height)}]
puts [format "  placed utilization %.2f%% of the core" $utilization]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros [sram_instances]
set expected_macros [expr {[match_lanes] + 5}]
if {[llength $macros] != $expected_macros} {
  problem "[llength $macros] SRAMs placed, $expected_macros expected"
}
foreach halo [list $macro_halo_x $macro_halo_y] {
  if {$halo < $target_min_halo} {
    problem "macro halo setting $halo um is under $target_min_halo um"
  }
}

set grid   [$tech getManufacturingGrid]
set halo_x [dbu $macro_halo_x]
set halo_y [dbu $macro_halo_y]
set depth  [dbu $target_pin_channel]
set keep_outs {}
foreach macro $macros {
  set name [$macro getName]
  lassign [box_of $macro] x0 y0 x1 y1
  set orient [$macro getOrient]
  if {$orient ni {R0 MX}} {
    problem "macro $name has orientation $orient, only R0 and MX keep its supply pins vertical"
  }
  if {$x0 % $grid || $y0 % $grid} {
    problem "macro $name is off the manufacturing grid"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    problem "macro $name lies outside the core"
  }
  lappend keep_outs [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]] $name

  # The pin edge (bottom for R0, top for MX) must face a logic channel
  if {$orient eq "MX"} {
    set channel [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
  } else {
    set channel [list $x0 [expr {$y0 - $depth}] $x1 $y0]
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $channel [box_of $other]]} {
      problem "pins of $name face [$other getName]"
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlaps [box_of $a] [box_of $b]]} {
      problem "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# Strips are macros that share rows, and none may hold more SRAM width than
# two banks. A split strip counts its SRAMs, not the crossing between them.
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set width 0
  foreach other $macros {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $y0 < $oy1} {
      incr width [expr {$ox1 - $ox0}]
    }
  }
  if {[microns $width] > $target_strip_width} {
    problem [format "strip of %s holds %.0f um of SRAMs" [$macro getName] [microns $width]]
  }
}

# The queues stand at the east edge of the core, u_inq north of u_outq.
# u_outq keeps the east edge crossing beside it.
set queues {}
foreach macro $macros {
  if {[string match *_2P_256x16_* [[$macro getMaster] getName]]} {
    lappend queues $macro
    set offset [expr {[regexp {out_?q} [$macro getName]] ? $strip_east_channel : 0.0}]
    set gap    [microns [expr {[$core xMax] - [lindex [box_of $macro] 2]}]]
    if {abs($gap - $offset) > 1.0} {
      problem [format "queue %s stands %.2f um from the east edge of the core, not %.2f um" [$macro getName] $gap $offset]
    }
  }
}
foreach macro $queues {
  if {[regexp {in_?q} [$macro getName]]} {
    set inq_y [lindex [box_of $macro] 1]
  } elseif {[regexp {out_?q} [$macro getName]]} {
    set outq_y [lindex [box_of $macro] 1]
  }
}
if {![info exists inq_y] || ![info exists outq_y] || $inq_y <= $outq_y} {
  problem "u_inq is not north of u_outq"
}

set intruders 0
foreach cell $cells {
  set box [box_of $cell]
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    incr intruders
    continue
  }
  foreach {keep_out name} $keep_outs {
    if {[overlaps $box $keep_out]} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  problem "$intruders cells lie in a macro keep-out or outside the core"
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

proc edge_of {inst} {
  global die
  lassign [box_of $inst] x0 y0 x1 y1
  set distances [list \
    north [expr {[$die yMax] - $y1}] \
    east  [expr {[$die xMax] - $x1}] \
    south [expr {$y0 - [$die yMin]}] \
    west  [expr {$x0 - [$die xMin]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

foreach {edge ports} $target_edges {
  foreach base $ports {
    foreach port [$block getBTerms] {
      if {[regexp "^$base\(\\\[\\d+\\\])?\$" [$port getName]]} {
        set pad [pad_of_port [$port getName]]
        if {[edge_of $pad] ne $edge} {
          problem "pad of [$port getName] is on the [edge_of $pad] edge, not $edge"
        }
      }
    }
  }
}

array set supply_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    incr supply_count([edge_of $inst],$master)
  }
}
foreach {edge pairs} $target_supply_pairs {
  foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
    set count [expr {[info exists supply_count($edge,$master)] ? $supply_count($edge,$master) : 0}]
    if {$count != $pairs} {
      problem "$count $master pads on the $edge edge, $pairs expected"
    }
  }
}

# A filler stands between every two pads, since some supply pads break the
# kit's rules where they abut another pad
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_boxes [list [$inst getName] {*}[box_of $inst]]
  }
}
foreach first $pad_boxes {
  foreach second $pad_boxes {
    lassign $first  name ax0 ay0 ax1 ay1
    lassign $second other bx0 by0 bx1 by1
    if {[string compare $name $other] < 0 && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
      problem "pads $name and $other abut"
    }
  }
}

# core_clk is the westmost pad of the south edge
set clock_x [lindex [box_of [pad_of_port core_clk]] 0]
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [edge_of $inst] eq "south"
      && [lindex [box_of $inst] 0] < $clock_x} {
    problem "pad [$inst getName] lies west of core_clk"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan pins that a net reaches, also through the buffers and inverter
# pairs that placement put in. A pin behind an odd number of inverters is
# not counted.
proc scan_loads {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A1" && [string match sg13g2_mux2_* $master])} {
        if {!$inverted} {
          lappend found $iterm
        }
      } elseif {[string match sg13g2_buf_* $master]
                || ($pin eq "A" && [string match scan_in_gate_* [$inst getName]])} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# The net that a net's buffers take their input from
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set test_net [[[pad_of_port $scan_test_port] findITerm p2c] getNet]
array set chained {}
array set lengths {}
set chain 0
foreach {port count} $target_chains {
  for {set index 0} {$index < $count} {incr index} {
    set net   [[[pad_of_port "$scan_in_port\[$chain\]"] findITerm p2c] getNet]
    set gate  [[ord::get_db_block] findInst scan_in_gate_$chain]
    if {$gate eq "NULL" || [behind_buffers [[$gate findITerm B] getNet]] ne $test_net} {
      problem "chain $chain has no scan input gate on test_mode"
    }
    set end   [[output_mux "$scan_out_port\[$chain\]"] findITerm A1]
    set flops {}
    set reached {}
    while {1} {
      set reached [scan_loads $net]
      set next {}
      foreach iterm $reached {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set flop [[lindex $next 0] getInst]
      if {[info exists chained($flop)]} {
        problem "chain $chain loops at [$flop getName]"
        break
      }
      set chained($flop) $chain
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {[lsearch -exact $reached $end] < 0} {
      problem "chain $chain does not end on the multiplexer of $scan_out_port\[$chain\]"
    }
    if {[llength $flops] == 0} {
      problem "chain $chain is empty"
      incr chain
      continue
    }
    foreach flop $flops {
      set clock [clock_of $flop]
      if {[lindex $clock 0] ne $port} {
        problem "chain $chain ($port) holds [$flop getName] clocked by [lindex $clock 0]"
        break
      }
    }
    if {[regexp $scan_sync_first [[lindex $flops end] getName]]} {
      problem "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths($port) [llength $flops]
    puts [format "  chain %2d  %-9s %6d flops" $chain $port [llength $flops]]
    incr chain
  }
}

foreach {port count} $target_chains {
  if {[info exists lengths($port)] && [tcl::mathfunc::max {*}$lengths($port)] - [tcl::mathfunc::min {*}$lengths($port)] > 1} {
    problem "chains of $port differ by more than one flop"
  }
}
if {$scan_chains ne $target_chains} {
  problem "scan setting $scan_chains is not $target_chains"
}

set unchained 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![info exists chained($inst)]} {
    incr unchained
  }
  if {[regexp $scan_exclude [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    problem "TAP flop [$inst getName] is a scan flop"
  }
}
if {$unchained > 0} {
  problem "$unchained scan flops are in no chain"
}

# Every scan enable is reached from scan_en through buffers, and inverter
# pairs, of fanout 8 or less
set nets [list [[[pad_of_port $scan_enable_port] findITerm p2c] getNet] 0]
set enables 0
set wide 0
while {[llength $nets] > 0} {
  lassign $nets net inverted
  set nets  [lrange $nets 2 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      if {!$inverted} {
        incr enables
      }
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend nets [[$inst findITerm X] getNet] $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
    }
  }
  if {$loads > $target_fanout} {
    incr wide
  }
}
set all_enables 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
    incr all_enables
  }
}
puts "  scan enable reaches $enables of $all_enables pins"
if {$enables != $all_enables} {
  problem "scan_en reaches $enables of $all_enables scan enables"
}
if {$wide > 0} {
  problem "$wide nets of the scan enable tree drive more than $target_fanout pins"
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

if {$sync_distance > $target_sync_distance} {
  problem "synchronizer setting sync_distance $sync_distance um is over $target_sync_distance um"
}

# Each stage's Q pin must drive the next stage's D pin directly and lie
# within sync_distance of it
array set sync_bits {}
array set sync_worst {}
foreach pair [synchronizer_pairs] {
  lassign $pair sync bit earlier later
  set distance [stage_distance $earlier $later]
  if {[[$earlier findITerm Q] getNet] ne [[$later findITerm D] getNet]} {
    problem "[$later getName] does not take its D from the Q of [$earlier getName]"
  }
  if {$distance > $sync_distance} {
    problem [format "%s%s has %.1f um from Q to D, over %.1f um" $sync $bit $distance $sync_distance]
  }
  lappend sync_bits($sync) $bit
  set sync_worst($sync) [expr {[info exists sync_worst($sync)] ? max($sync_worst($sync), $distance) : $distance}]
}
if {[array size sync_bits] == 0} {
  problem "no synchronizer stage matches sync_pattern"
}
foreach {sync bits} $target_synchronizers {
  if {![info exists sync_bits($sync)]} {
    problem "synchronizer $sync is not found"
    continue
  }
  set found [llength [lsort -unique $sync_bits($sync)]]
  if {$found != $bits} {
    problem "synchronizer $sync has $found bits, $bits expected"
  }
  puts [format "  synchronizer %-36s bits %d, Q to D at most %5.1f um" $sync $found $sync_worst($sync)]
}
foreach sync [lsort [array names sync_bits]] {
  if {[lsearch -exact $target_synchronizers $sync] < 0} {
    problem "synchronizer $sync is not in the list"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc top_of {range} {
  return [lindex [split $range -] end]
}

foreach {what range target} [list signal $signal_layers $target_signal_top clock $clock_layers $target_clock_top] {
  set top [[$tech findLayer [top_of $range]] getRoutingLevel]
  if {$top > [[$tech findLayer $target] getRoutingLevel]} {
    problem "$what layers $range reach above $target"
  }
}

set macro_boxes {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  lappend macro_boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set stray 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    problem "no supply net $name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $target_supply} {
        problem "$name has a wire on $layer"
        continue
      }
      # Short Metal5 pieces are landing pads of the via stacks
      if {$layer eq "Metal5" && max([$wire getDX], [$wire getDY]) > [dbu 20.0]} {
        set inside 0
        foreach macro_box $macro_boxes {
          lassign $macro_box x0 y0 x1 y1
          if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr stray
        }
      }
    }
  }
}
if {$stray > 0} {
  problem "$stray Metal5 supply wires lie outside the SRAMs"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $problems] > 0} {
  puts "CHECK FAIL: [llength $problems] problems"
  exit 1
}
puts "CHECK PASS"
exit 0
