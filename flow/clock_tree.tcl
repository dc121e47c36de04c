# ----------------------------------------------------------------------------
# clock_tree.tcl    core clock trunk and the clock trees
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_stage_corners $design.place
read_constraints
set_wire_values
set_dont_use $dont_use_cells
stage_settings

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Channels from the macro rows
# ----------------------------------------------------------------------------

# Channel C lies between the two context strips, channel B between the
# upper context strip and the lowest bank strip.
set context_rows {}
set bank_bottom  {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  switch -glob [[$inst getMaster] getName] {
    *_2P_512x32_* {
      lappend context_rows [list [$box yMin] [$box yMax]]
    }
    *_1P_512x64_* {
      lappend bank_bottom [$box yMin]
    }
  }
}
set context_rows [lsort -integer -index 0 -unique $context_rows]
lassign [lindex $context_rows 0]   strip5_bottom strip5_top
lassign [lindex $context_rows end] strip4_bottom strip4_top
set bank_bottom [tcl::mathfunc::min {*}$bank_bottom]

set core      [$block getCoreArea]
set channel_c [expr {($strip5_top + $strip4_bottom) / 2}]
set channel_b [expr {($strip4_top + $bank_bottom) / 2}]
set core_mid  [expr {([$core xMin] + [$core xMax]) / 2}]

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

# The trunk runs north from the pad over u_ctx2 and strip 4 with a repeater
# in channel C, turns east in channel B and ends at the root buffer in the
# middle of the channel. Each buffer is inserted between the pad and the
# one placed before it, so the root comes first.
set core_pad  [pad_of_port core_clk]
set pad_pin   [$core_pad findITerm p2c]
set pad_x     [expr {([[$pad_pin getBBox] xMin] + [[$pad_pin getBBox] xMax]) / 2}]

set trunk_points [list \
  clock_root    $core_mid $channel_b \
  clock_turn    $pad_x    $channel_b \
  clock_channel $pad_x    $channel_c]

set trunk_cells {}
foreach {name x y} $trunk_points {
  set net [$pad_pin getNet]
  set cell [insert_buffer -net [$net getName] -buffer_cell $trunk_buffer \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_in]
  lappend trunk_cells $cell
}

# The tap is the root's output, every other trunk net is kept to the top
# layers and left alone by repair
set root [lindex $trunk_cells 0]
set core_tap [[lindex [$root getITerms] end] getNet]
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_tap [$iterm getNet]
  }
}
set trunk_nets {}
foreach cell $trunk_cells {
  set net [[$cell findITerm A] getNet]
  lappend trunk_nets [$net getName]
  hold_net_layers [$net getName] $trunk_layers
}
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
puts "clock tree: trunk nets $trunk_nets, tap [$core_tap getName]"

# ----------------------------------------------------------------------------
# Port clock tap
# ----------------------------------------------------------------------------

# The comp_clk pad drives the code_clk output pad directly, so the tree is
# hung on a buffer beside the pad pin and the forwarded clock sees none of it.
set comp_pin  [[pad_of_port comp_clk] findITerm p2c]
set comp_net  [$comp_pin getNet]
set comp_loads {}
foreach iterm [$comp_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match PAD* [[$inst getMaster] getType]]} {
    lappend comp_loads [$iterm getName]
  }
}
set comp_box [$comp_pin getBBox]
set comp_x   [microns [expr {([$comp_box xMin] + [$comp_box xMax]) / 2}]]
set comp_y   [microns [expr {[[$block getCoreArea] yMax] - [dbu 10.0]}]]
set comp_root [insert_buffer -buffer_cell $port_clock_buffer -load_pins $comp_loads \
  -location [list $comp_x $comp_y] -buffer_name comp_clk_root -net_name comp_clk_tap]
set_dont_touch $comp_root
set comp_tap [[$comp_root findITerm X] getNet]

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------

# From each tap down through clock gates and the inverters of falling-edge
# registers, every net that drives sinks gets its own tree.
proc nets_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set tree_nets [concat \
  [nets_below $core_tap] \
  [nets_below $comp_tap] \
  [nets_below [[[pad_of_port spi_sclk] findITerm p2c] getNet]] \
  [nets_below [[[pad_of_port jtag_tck] findITerm p2c] getNet]]]
puts "clock tree: [llength $tree_nets] nets get a tree"

# ----------------------------------------------------------------------------
# Leaf sizing
# ----------------------------------------------------------------------------

proc delay_to_sinks {input sinks} {
  set latest 0.0
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$latest - [get_property $input arrival_max_rise]}]
}

# Every leaf driver below the given nets takes the smallest of the leaf
# sizes that keeps its sinks within the slew aim and adds at most the
# allowance to its own delay, so the balance of the built tree moves by no
# more than that. The result is the list of cells that were changed.
proc size_leaves {roots allowance} {
  global leaf_sizes leaf_slew
  estimate_parasitics -placement
  set queue {}
  foreach root $roots {
    lappend queue [[ord::get_db_block] findNet $root]
  }
  set sized {}
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    set leaf  1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
        set leaf 0
      } elseif {[string match sg13g2_inv_* $master] || [string match sg13g2_slgcp_* $master]} {
        set leaf 0
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set driver [driver_of $net]
    if {!$leaf || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set name     [[$driver getInst] getName]
    set original [[[$driver getInst] getMaster] getName]
    set input    [get_pins $name/A]
    set before   [delay_to_sinks $input $sinks]
    foreach cell $leaf_sizes {
      if {$cell eq $original} {
        break
      }
      replace_cell $name $cell
      set slew 0.0
      foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$slew <= $leaf_slew && [delay_to_sinks $input $sinks] - $before <= $allowance} {
        lappend sized $name
        break
      }
      replace_cell $name $original
    }
  }
  puts "clock tree: [llength $sized] leaf drivers made smaller"
  return $sized
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

detailed_placement

# Gated nets are built before the taps, each gate's sinks in a tree of
# their own under it, and the taps follow in a last pass that takes the
# delay behind each gate into account. Where gates are nested, the inner
# nets are built first, so that each outer tree is balanced against the
# gates and registers below it.
set tap_nets [list [$core_tap getName] [$comp_tap getName] \
  [[[[pad_of_port spi_sclk] findITerm p2c] getNet] getName] \
  [[[[pad_of_port jtag_tck] findITerm p2c] getNet] getName]]

# Gates below a net, counted through inverters
proc gate_depth {name} {
  global gate_depths
  if {[info exists gate_depths($name)]} {
    return $gate_depths($name)
  }
  set depth 0
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set depth [expr {max($depth, 1 + [gate_depth [[[$inst findITerm GCLK] getNet] getName]])}]
    } elseif {[string match sg13g2_inv_* $master]} {
      set depth [expr {max($depth, [gate_depth [[[$inst findITerm Y] getNet] getName]])}]
    }
  }
  set gate_depths($name) $depth
  return $depth
}

set gated_by_depth {}
foreach net $tree_nets {
  if {[lsearch -exact $tap_nets $net] < 0} {
    dict lappend gated_by_depth [gate_depth $net] $net
  }
}

# Gated passes
# The tree builder ends gated trees on sg13g2_buf_16 leaves whatever the
# leaf buffer, and a later pass puts back any leaf that is changed after
# it. Each pass's leaves are therefore sized at once and held until the
# taps are built, so that every later pass sees their real delay.
set gated_leaves {}
foreach depth [lsort -integer [dict keys $gated_by_depth]] {
  set nets [dict get $gated_by_depth $depth]
  puts "clock tree: [llength $nets] gated nets with $depth gates below"
  clock_tree_synthesis \
    -clk_nets             $nets \
    -buf_list             $tree_buffers \
    -sink_clustering_buffer $leaf_buffer \
    -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_span \
    -distance_between_buffers $tree_buffer_distance \
    {*}[tree_options]
  set sized [size_leaves $nets $gated_leaf_allowance]
  if {[llength $sized] > 0} {
    set_dont_touch $sized
  }
  set gated_leaves [concat $gated_leaves $sized]
}

# Tap pass
clock_tree_synthesis \
  -clk_nets             $tap_nets \
  -buf_list             $tap_buffers \
  -sink_clustering_buffer $leaf_buffer \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_span \
  -distance_between_buffers $tree_buffer_distance \
  {*}[tree_options]

# The tap leaves are sized after balancing, so they get the smaller allowance
size_leaves $tap_nets $tap_leaf_allowance
if {[llength $gated_leaves] > 0} {
  unset_dont_touch $gated_leaves
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
if {[catch {check_placement -verbose -report_file_name $report_dir/clock_tree.placement.rpt} message]} {
  fail "clock tree: illegal placement ($message)"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_cts -out_file $report_dir/clock_tree.cts.txt
report_clock_figures $report_dir/clock_tree.clocks.txt
puts [exec cat $report_dir/clock_tree.clocks.txt]

save_stage 6_clock_tree
