# ----------------------------------------------------------------------------
# metal_eco.tcl    change mapped onto spare cells, metal and vias only
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/eco_patch.tcl

load_stage_corners eco_base
read_constraints_after_tree
set_dont_use $dont_use_cells
stage_settings

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# Every cell's master, place and orientation, and every net's pins, to
# show at the end that only wiring changed
array set base_cells {}
foreach inst [$block getInsts] {
  set base_cells([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set base_pins {}
foreach net [$block getNets] {
  set base_pins([$net getName]) [llength [$net getITerms]]
}

proc register_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "metal eco: no register output $name"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    fail "metal eco: $name is not driven by a register"
  }
  return [$driver getInst]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "metal eco: [$inst getName]/$pin is open"
  }
  return $net
}

# The enable of a register's clock gate, through the tree's buffers
proc gate_enable {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return [pin_net $cell GATE]
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [pin_net $cell A]
  }
  fail "metal eco: no clock gate in front of [$inst getName]"
}

array set anchor {}
foreach {part register} $eco_parts {
  set anchor($part) [[register_of $register] getLocation]
}

# The output of the spare tie-high cell nearest to a part
proc tie_high {part} {
  global anchor
  lassign $anchor($part) x y
  set best NULL
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match sg13g2_tiehi* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "metal eco: no spare tie-high cell with a net"
  }
  return $best
}

proc resolve {reference} {
  lassign [split $reference :] kind name
  switch $kind {
    q       { return [pin_net [register_of $name] Q] }
    d       { return [pin_net [register_of $name] D] }
    reset   { return [pin_net [register_of $name] RESET_B] }
    gate    { return [gate_enable [register_of $name]] }
    tiehi   { return [tie_high $name] }
    default { fail "metal eco: cannot resolve $reference now" }
  }
}

# The functional loads of a register's output: every input pin on it but
# the next flip-flop's scan input, and a buffer's input where every load
# behind the buffer is functional. A buffer that feeds both is refused.
proc scan_only {net} {
  set scan 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      incr scan
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set behind [scan_only [pin_net $inst X]]
      if {$behind eq "mixed"} {
        return mixed
      }
      if {$behind} { incr scan } else { incr other }
    } else {
      incr other
    }
  }
  if {$scan > 0 && $other > 0} {
    return mixed
  }
  return [expr {$scan > 0}]
}

# The registers that a cell's output reaches through logic, up to a depth
proc registers_reached {inst depth} {
  set found {}
  if {$depth == 0} {
    return [list ?]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[$cell findITerm CLK] ne "NULL"} {
        lappend found [$cell getName]
      } else {
        lappend found {*}[registers_reached $cell [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc functional_loads {register} {
  set loads {}
  set self [register_of $register]
  foreach iterm [[pin_net $self Q] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]

    # The register's own hold term reaches no register but itself and
    # stays on the register's output
    if {[registers_reached $inst 6] eq [list [$self getName]]} {
      puts "metal eco: [$inst getName] holds $register and keeps its output"
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set behind [scan_only [pin_net $inst X]]
      if {$behind eq "mixed"} {
        fail "metal eco: buffer [$inst getName] after $register feeds both the scan path and logic"
      }
      if {$behind} {
        continue
      }
    }
    lappend loads [list $inst [[$iterm getMTerm] getName]]
  }
  if {[llength $loads] == 0} {
    fail "metal eco: $register has no functional load"
  }
  return $loads
}

# References to the base release are all taken before anything is rewired
array set nets {}
foreach {name master part pins output target} $eco_gates {
  foreach {pin reference} $pins {
    if {[regexp {^(q|d|reset|gate|tiehi):} $reference]} {
      set nets($reference) [resolve $reference]
    }
  }
}
foreach {name net_name part d reset} $eco_registers {
  set nets($reset) [resolve $reset]
}
array set old_d {}
array set old_loads {}
foreach {name master part pins output target} $eco_gates {
  if {[string match loads:* $target]} {
    set old_loads($target) [functional_loads [string range $target 6 end]]
  } elseif {$target ne ""} {
    set old_d($target) [register_of $target]
  }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while its logic inputs are on its group's tie cells
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc free_spare {inst} {
  set master [$inst getMaster]
  if {[string match sg13g2_antenna* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
    return 1
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE RESET_B} && ![tied $iterm]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$master findMTerm Q] eq "NULL" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

array set taken {}
proc nearest_spare {masters x y} {
  global taken
  set best NULL
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [info exists taken($name)]
        || [lsearch -exact $masters [[$inst getMaster] getName]] < 0 || ![free_spare $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "metal eco: no free spare of [join $masters {, }] left"
  }
  set taken([$best getName]) 1
  return $best
}

set flop_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
array set spare_of {}
foreach {name net_name part d reset} $eco_registers {
  set spare_of(new:$name) [nearest_spare $flop_masters {*}$anchor($part)]
}
foreach {name master part pins output target} $eco_gates {
  set spare_of(eco:$name) [nearest_spare [list $master] {*}$anchor($part)]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

global_route -start_incremental

# A gate's output gets a net of its own, or the net that it hands to the
# register whose D pin it takes over. A register's output keeps the net of
# its place in the scan chain, renamed after the RTL register.
set touched {}
foreach {key inst} [array get spare_of] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend touched $inst
  }
}

foreach {name net_name part d reset} $eco_registers {
  set q [pin_net $spare_of(new:$name) Q]
  $q rename $net_name
  set nets(new:$name) $q
}
foreach {name master part pins output target} $eco_gates {
  set net [odb::dbNet_create $block eco_$name]
  [$spare_of(eco:$name) findITerm $output] connect $net
  set nets(eco:$name) $net
}

array set rewired {}
# Spares and their tie nets are kept from repair by dont-touch, which is
# lifted for the rewiring and set again on the used spares after it
proc rewire {inst pin net} {
  global rewired
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set rewired([$old getName]) 1
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  set rewired([$net getName]) 1
}

# A net of the base release that already drives the kit's fan-out limit lends
# a net of its own buffer tree, which carries the same signal, with room
proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc roomy {net} {
  global eco_max_fanout
  set queue [list $net]
  while {[llength $queue] > 0} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[loads_of $candidate] < $eco_max_fanout} {
      return $candidate
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  fail "metal eco: no net of [$net getName]'s buffer tree has room for another load"
}

proc base_net {reference} {
  global nets
  if {[regexp {^(q|d|reset|gate|tiehi):} $reference]} {
    return [roomy $nets($reference)]
  }
  return $nets($reference)
}

foreach {name master part pins output target} $eco_gates {
  foreach {pin reference} $pins {
    rewire $spare_of(eco:$name) $pin [base_net $reference]
  }
  if {[string match loads:* $target]} {
    foreach load $old_loads($target) {
      rewire {*}$load $nets(eco:$name)
    }
  } elseif {$target ne ""} {
    rewire $old_d($target) D $nets(eco:$name)
  }
}
foreach {name net_name part d reset} $eco_registers {
  rewire $spare_of(new:$name) D $nets($d)
  rewire $spare_of(new:$name) RESET_B [base_net $reset]
}

foreach inst $touched {
  $inst setDoNotTouch 1
}

# Tie cells left with no load let go of their nets
set loose_ties 0
foreach name [array names rewired] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      odb::dbNet_destroy $net
      unset rewired($name)
      incr loose_ties
    }
  }
}

set stream [open $report_dir/metal_eco.spares.txt w]
puts $stream [format "%-14s %-24s %-34s %10s %10s" change cell spare "x (um)" "y (um)"]
foreach {name net_name part d reset} $eco_registers {
  set inst $spare_of(new:$name)
  lassign [$inst getLocation] x y
  puts $stream [format "%-14s %-24s %-34s %10.2f %10.2f" $name [[$inst getMaster] getName] [$inst getName] \
    [microns $x] [microns $y]]
}
foreach {name master part pins output target} $eco_gates {
  set inst $spare_of(eco:$name)
  lassign [$inst getLocation] x y
  puts $stream [format "%-14s %-24s %-34s %10.2f %10.2f" $name $master [$inst getName] [microns $x] [microns $y]]
}
puts $stream [format "registers %d, gates %d, tie cells let go %d" \
  [expr {[llength $eco_registers] / 5}] [expr {[llength $eco_gates] / 6}] $loose_ties]
close $stream

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. Antennas are cured by
# the router's layer changes alone, since a diode would be a new cell.
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists base_pins($name)] || $base_pins($name) != [llength [$net getITerms]])} {
    set rewired($name) 1
  }
}
foreach name [array names rewired] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [array size rewired] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/metal_eco.congestion.rpt
set antenna_rounds 0
set route_seconds [route_signals]

# A net over the antenna ratio takes a spare diode beside the gate that
# the report names, and is routed again
proc antenna_pins {file} {
  set pins {}
  set net ""
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/\S+} $line -> inst] && $net ne ""} {
      lappend pins $net $inst
    }
  }
  close $stream
  return $pins
}

set diodes 0
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  check_antennas -report_file $report_dir/metal_eco.antenna.rpt
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  global_route -start_incremental
  foreach {net_name inst_name} [antenna_pins $report_dir/metal_eco.antenna.rpt] {
    set net  [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      fail "metal eco: cannot find $net_name or $inst_name of the antenna report"
    }
    set diode [nearest_spare [list $antenna_cell] {*}[$inst getLocation]]
    $diode setDoNotTouch 0
    $net setDoNotTouch 0
    foreach iterm [$diode getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $diode setDoNotTouch 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set rewired($net_name) 1
    puts "metal eco: diode [$diode getName] on $net_name beside $inst_name"
    incr diodes
  }
  global_route -end_incremental -congestion_report_file $report_dir/metal_eco.congestion.rpt
  set route_seconds [expr {$route_seconds + [route_signals]}]
}
check_antennas -report_file $report_dir/metal_eco.antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  fail "metal eco: [ant::antenna_violation_count] antenna violations left after $eco_antenna_rounds rounds"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set moved 0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr count
  if {![info exists base_cells($name)]
      || $base_cells($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "metal eco: cell $name is new, resized or moved"
    incr moved
  }
}
if {$moved > 0 || $count != [array size base_cells]} {
  fail "metal eco: $moved cells changed, $count cells against [array size base_cells] in the base release"
}
puts "metal eco: $count cells as in the base release"

estimate_settings
extract_routes metal_eco
report_timing_summary $report_dir/metal_eco.txt
puts [exec head -20 $report_dir/metal_eco.txt]

# Worst paths through each new cell at each corner
set report_pins {}
foreach {name net_name part d reset} $eco_registers {
  lappend report_pins "[$spare_of(new:$name) getName]/D"
}
foreach {name master part pins output target} $eco_gates {
  lappend report_pins "[$spare_of(eco:$name) getName]/$output"
}
sta::redirect_string_begin
foreach corner [corner_names] {
  foreach pin $report_pins {
    puts "corner $corner, through $pin"
    report_corner_checks $corner -path_delay max -through [get_pins $pin] -format end
    report_corner_checks $corner -path_delay min -through [get_pins $pin] -format end
  }
}
set stream [open $report_dir/metal_eco.paths.txt w]
puts -nonewline $stream [sta::redirect_string_end]
close $stream

check_supplies metal_eco
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $build_dir/$design.route.v
save_stage $design.route
report_routing metal_eco $design.route $route_seconds
