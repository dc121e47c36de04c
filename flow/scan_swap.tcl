# ----------------------------------------------------------------------------
# scan_swap.tcl    flip-flops to scan flip-flops
# ----------------------------------------------------------------------------

# The swap is done here, before the power grid, because the stock scan
# replacement crashes on this kit once the grid is built.

source flow/common.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[[pad_of_port $scan_enable_port] findITerm p2c] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

array set scan_twin $scan_flops
array set swapped {}
set excluded 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $scan_exclude $name]} {
    incr excluded
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net

  incr swapped($master_name)
}

# ----------------------------------------------------------------------------
# Test enables of inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of each clock gate that it infers low. It
# joins scan_en here, as on the RTL's gates, so that shift holds every gate
# open. Tie cells left without a load go.
set gates_joined 0
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net eq $enable_net} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  if {[lsearch -exact $tie_cells [$driver getInst]] < 0} {
    lappend tie_cells [$driver getInst]
  }
  incr gates_joined
}

set ties_removed 0
foreach tie $tie_cells {
  set net [[lindex [$tie getITerms] end] getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties_removed
  }
}

# Every clock gate now takes its test enable from scan_en, directly or
# through the buffers that synthesis put on it
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set driver [driver_of [[$inst findITerm SCE] getNet]]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      fail "scan swap: test enable of clock gate [$inst getName] is still tied"
    }
  }
}

connect_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $report_dir/scan_swap.txt w]
foreach master [lsort [array names swapped]] {
  puts $stream [format "%-20s -> %-20s %7d" $master $scan_twin($master) $swapped($master)]
}
puts $stream [format "%-44s %7d" "left out (TAP)" $excluded]
puts $stream [format "%-44s %7d" "clock gates joined to scan_en" $gates_joined]
puts $stream [format "%-44s %7d" "tie cells removed" $ties_removed]
close $stream

save_stage 2_scan_swap
