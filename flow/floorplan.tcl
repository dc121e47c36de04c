# ----------------------------------------------------------------------------
# floorplan.tcl    die, rows, pad ring and SRAM strips
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints
check_constraints floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Core and die size
# ----------------------------------------------------------------------------

# The core is the frozen one, derived from the frozen netlist's areas. The
# netlist read here is sized as it will be after the scan swap, with every
# flop that gets a scan twin counted at the twin's area, and may need no
# more than one row or site beyond the frozen core.
lassign [frozen_outline] frozen_cell frozen_scan frozen_macro row_height site_width core_rows core_sites die_side
lassign [netlist_outline $block] cell_area scan_area macro_area - - netlist_rows netlist_sites netlist_die

puts [format "floorplan: netlist gives %d rows by %d sites, die %.0f um; frozen %d rows by %d sites, die %.0f um" \
  $netlist_rows $netlist_sites $netlist_die $core_rows $core_sites $die_side]
# The sites of a square core follow its rows, so one row more brings about
# eight sites more with it
set site_limit [expr {int(ceil(($core_rows + 1) * $row_height / $site_width))}]
if {$netlist_rows > $core_rows + 1 || $netlist_sites > $site_limit} {
  fail [format "floorplan: the netlist needs a core of %d rows by %d sites, not the frozen %d by %d or less" \
    $netlist_rows $netlist_sites $core_rows $core_sites]
}

set core_h     [expr {$core_rows * $row_height}]
set core_w     [expr {$core_sites * $site_width}]
if {abs($core_w - $frozen_core_width) > 0.005 || abs($core_h - $frozen_core_height) > 0.005} {
  fail [format "floorplan: %d rows by %d sites make %.2f x %.2f um, not the frozen %.2f x %.2f um" \
    $core_rows $core_sites $core_w $core_h $frozen_core_width $frozen_core_height]
}
set core_x0    [expr {round(($die_side - $core_w) / 2.0 / $site_width) * $site_width}]
set core_y0    [expr {round(($die_side - $core_h) / 2.0 / $row_height) * $row_height}]
set core_x1    [expr {$core_x0 + $core_w}]
set core_y1    [expr {$core_y0 + $core_h}]

puts [format "floorplan: netlist cells %.0f um2, scan growth %.0f um2, macros %.0f um2, %.2f%% of the core" \
  $cell_area $scan_area $macro_area [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_w * $core_h)}]]
puts [format "floorplan: frozen cells %.0f um2, scan growth %.0f um2, macros %.0f um2, %.2f%% of the core" \
  $frozen_cell $frozen_scan $frozen_macro [expr {100.0 * ($frozen_cell + $frozen_scan + $frozen_macro) / ($core_w * $core_h)}]]
puts [format "floorplan: core %.2f x %.2f um, die %.0f x %.0f um" $core_w $core_h $die_side $die_side]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# A signal pad is the pad cell on the port's net, a supply pad is named
proc find_pad {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match PAD* [[$inst getMaster] getType]]} {
      fail "floorplan: no pad cell named $name"
    }
    return $inst
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return $inst
    }
  }
  fail "floorplan: port $name reaches no pad cell"
}

# Supply nets are named before the pads abut, so that the ring joins them
connect_supplies

# The platform's pad view has no corner site
make_fake_io_site -name pad_corner_site -width $io_cell_depth -height $io_cell_depth

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site   sg13g2_ioSite \
  -corner_site     pad_corner_site \
  -offset          [expr {$bond_pad_depth + $seal_ring_width}]

# Pads are spread evenly over the row between the corner cells
set pad_width [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set row_start [expr {$bond_pad_depth + $seal_ring_width + $io_cell_depth}]
set row_span  [expr {$die_side - 2.0 * $row_start}]
set placed_pads {}
foreach {row entries} [list IO_NORTH $pads_north IO_EAST $pads_east IO_SOUTH $pads_south IO_WEST $pads_west] {
  set names [expand_pads $entries]
  set slot  [expr {$row_span / [llength $names]}]
  set index 0
  foreach name $names {
    set inst [find_pad $name]
    set location [expr {round($row_start + ($index + 0.5) * $slot - $pad_width / 2.0)}]
    place_pad -row $row -location $location [$inst getName]
    lappend placed_pads $inst
    incr index
  }
}

foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [lsearch -exact $placed_pads $inst] < 0} {
    fail "floorplan: pad [$inst getName] is in no edge list"
  }
}

place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
set pad_names {}
foreach inst $placed_pads {
  lappend pad_names [$inst getName]
}
place_bondpad -bond $bond_pad -offset $bond_pad_offset $pad_names
remove_io_rows

# ----------------------------------------------------------------------------
# SRAM strips
# ----------------------------------------------------------------------------

# From north to south: strip 1 banks 0 and 1 (pins down), channel A, strip 2
# banks 2 and 3 (pins up), strip 3 banks 4 and 5 (pins down), channel B,
# strip 4 u_ctx0 and u_ctx1 (pins down), channel C, strip 5 u_ctx2 (pins up).
# u_inq sits at the east end of channel A and u_outq at the east end of
# channel B, both with their pins up towards the port logic.
set banks    {}
set contexts {}
set queue_in  ""
set queue_out ""
foreach inst [sram_instances] {
  set name [$inst getName]
  switch -glob [[$inst getMaster] getName] {
    *_1P_512x64_* {
      lappend banks $name
    }
    *_2P_512x32_* {
      lappend contexts $name
    }
    *_2P_256x16_* {
      if {[regexp {in_?q} $name]} {
        set queue_in $name
      } elseif {[regexp {out_?q} $name]} {
        set queue_out $name
      }
    }
  }
}
set banks    [lsort -dictionary $banks]
set contexts [lsort -dictionary $contexts]
if {[llength $banks] < 4 || [llength $banks] > 6 || [llength $contexts] != 3 || $queue_in eq "" || $queue_out eq ""} {
  fail "floorplan: SRAMs not recognised (banks $banks, contexts $contexts, queues '$queue_in' '$queue_out')"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

lassign [macro_size [lindex $banks 0]]    bank_w  bank_h
lassign [macro_size [lindex $contexts 0]] ctx_w   ctx_h
lassign [macro_size $queue_in]            queue_w queue_h

# With four lanes strip 3 is empty and strip 2 takes its place
set bank_strips [expr {([llength $banks] + 1) / 2}]
set free_h  [expr {$core_h - $bank_strips * $bank_h - 2 * $ctx_h - ($bank_strips - 2) * 2 * $macro_halo_y}]
set channel_b [expr {$free_h * $channel_share_b}]
set channel_c [expr {$free_h * $channel_share_c}]

set strip5_y [snap $core_y0 $row_height $core_y0]
set strip4_y [snap [expr {$strip5_y + $ctx_h + $channel_c}] $row_height $core_y0]
set strip3_y [snap [expr {$strip4_y + $ctx_h + $channel_b}] $row_height $core_y0]
set strip2_y [snap [expr {$strip3_y + ($bank_strips - 2) * ($bank_h + 2 * $macro_halo_y)}] $row_height $core_y0]
set strip1_y [snap [expr {$core_y1 - $bank_h}] $row_height $core_y0]

proc place_strip {names y orientation} {
  global core_x0 site_width macro_halo_x
  set x $core_x0
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lassign [macro_size $name] width height
    set x [snap [expr {$x + $width + 2 * $macro_halo_x + $site_width}] $site_width $core_x0]
  }
}

# Strips 2 and 3 stand back to back, so every wire between channels A and
# B crosses both. Their second bank stands near the east edge of the core,
# which leaves the main crossing in the middle of the die, between the
# candidate buffers and the reference window, and a second one along the
# east edge for the output port.
proc place_split_strip {names y orientation} {
  global core_x0 core_x1 site_width strip_east_channel
  place_macro -macro_name [lindex $names 0] -location [list $core_x0 $y] -orientation $orientation -exact
  if {[llength $names] > 1} {
    set name [lindex $names 1]
    lassign [macro_size $name] width height
    set x [snap [expr {$core_x1 - $strip_east_channel - $width}] $site_width $core_x0]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

place_strip       [lrange $banks 0 1]    $strip1_y R0
place_split_strip [lrange $banks 2 3]    $strip2_y MX
place_split_strip [lrange $banks 4 5]    $strip3_y R0
place_strip [lrange $contexts 0 1]       $strip4_y R0
place_strip [list [lindex $contexts 2]]  $strip5_y MX

# u_inq keeps a pin channel clear above the pins of strip 2. u_outq stands
# one row above strip 4's keep-out and keeps the east edge crossing of
# strips 2 and 3 open down to strip 4.
set queue_x [snap [expr {$core_x1 - $queue_w}] $site_width $core_x0]
set outq_x  [snap [expr {$core_x1 - $strip_east_channel - $queue_w}] $site_width $core_x0]
set inq_y   [snap [expr {$strip2_y + $bank_h + $macro_pin_channel + $row_height}] $row_height $core_y0]
set outq_y  [snap [expr {$strip4_y + $ctx_h + 2 * $macro_halo_y + $row_height}] $row_height $core_y0]
place_macro -macro_name $queue_in  -location [list $queue_x $inq_y]  -orientation MX -exact
place_macro -macro_name $queue_out -location [list $outq_x $outq_y] -orientation MX -exact

foreach inst [sram_instances] {
  $inst setPlacementStatus FIRM
}
check_macros floorplan

# ----------------------------------------------------------------------------
# Rows around the macros
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $report_dir/floorplan.txt w]
puts $stream [format "%-28s %10.2f" "cell area (um2)"        $cell_area]
puts $stream [format "%-28s %10.2f" "scan growth (um2)"      $scan_area]
puts $stream [format "%-28s %10.2f" "macro area (um2)"       $macro_area]
puts $stream [format "%-28s %10.2f" "core width (um)"        $core_w]
puts $stream [format "%-28s %10.2f" "core height (um)"       $core_h]
puts $stream [format "%-28s %10.2f" "die side (um)"          $die_side]
puts $stream [format "%-28s %10.2f" "channel A (um)"         [expr {$strip1_y - $strip2_y - $bank_h}]]
puts $stream [format "%-28s %10.2f" "channel B (um)"         [expr {$strip3_y - $strip4_y - $ctx_h}]]
puts $stream [format "%-28s %10.2f" "channel C (um)"         [expr {$strip4_y - $strip5_y - $ctx_h}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_instances]] {
  set box [$inst getBBox]
  puts $stream [format "%-60s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $stream

save_stage 1_floorplan
