# ----------------------------------------------------------------------------
# synth.tcl    gatesyn script for jb2_chip
# ----------------------------------------------------------------------------

set out_dir $::env(SYNTH_OUT)
set top     $::env(SYNTH_TOP)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# Standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads could be taken for buffers, and decap, fill and antenna cells carry no
# logic. Scan flip-flops are swapped in after the floorplan. Inferred clock
# gates take the gate with a test enable, as the RTL's do. Latches are not
# wanted, and delay cells are left to hold repair in the layout.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_antennanp
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design and register rules
# ----------------------------------------------------------------------------

read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)

# Registers keep their names and polarity so that the RTL check of sign-off
# and the equivalence job can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Constraints restated for clock gating
# ----------------------------------------------------------------------------

# Synthesis infers no clock gate for a register whose enable starts at a
# register that an exception names, or whose clear is reached by an untimed
# input or through an exception. The crossing bounds are therefore restated
# between clocks, which bounds the same flip-flop paths, and the pad resets
# and the test_mode strap are timed to core_clk in place of their own bounds.
# The restated crossing bounds then hold the resets' paths into the other
# clocks to 8 ns.
foreach {launch capture} {
  core_clk comp_clk
  comp_clk core_clk
  spi_sclk core_clk
  core_clk spi_sclk
  jtag_tck core_clk
  core_clk jtag_tck
} {
  set flops [get_cells -filter "is_memory == 0" [all_registers -clock $launch]]
  unset_path_exceptions -setup -from $flops -to [get_clocks $capture]
  unset_path_exceptions -hold  -from $flops -to [get_clocks $capture]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
}

unset_path_exceptions -setup -from [get_ports {rst_n jtag_trst_n}]
unset_path_exceptions -hold  -from [get_ports {rst_n jtag_trst_n}]
set_input_delay 0.0 -clock core_clk [get_ports {rst_n jtag_trst_n test_mode}]

# ----------------------------------------------------------------------------
# Kept cells and clock gating
# ----------------------------------------------------------------------------

# Clock gates and the scan output multiplexers are placed in the RTL and
# must survive even where an enable or a select is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]

# Enables of fewer than SYNTH_GATE_BITS registers keep their multiplexers.
# The gates' test enables are tied low here and taken to scan_en with the
# scan flip-flops in the layout.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_BITS)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
write_reference -findings $out_dir/ref.findings $out_dir/ref.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# ----------------------------------------------------------------------------
# Cell counts, buffers and ties aside as sign-off counts logic
# ----------------------------------------------------------------------------

set counts [dict create total 0 logic 0 buffers 0 ties 0 pads 0 macros 0 registers 0]
set area   [dict create total 0.0 logic 0.0 pads 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  dict incr counts total
  dict set area total [expr {[dict get $area total] + $cell_area}]
  if {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
    dict set area pads [expr {[dict get $area pads] + $cell_area}]
  } elseif {[string match RM_IHPSG13_* $master]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
    dict set area logic [expr {[dict get $area logic] + $cell_area}]
    if {[regexp {^sg13g2_(dfrbp|sdf|dll|dlh)} $master]} {
      dict incr counts registers
    }
  }
}

set report [open $out_dir/counts.txt w]
foreach name {total logic registers buffers ties pads macros} {
  puts $report [format "%-10s %8d" $name [dict get $counts $name]]
}
foreach name {total logic pads macros} {
  puts $report [format "%-10s %12.1f um2" "area_$name" [dict get $area $name]]
}
close $report

# ----------------------------------------------------------------------------
# Clock gates by the registers behind them
# ----------------------------------------------------------------------------

# Gates of the RTL carry the wrapper's instance name, inferred ones the
# name that synthesis gives them.
set bins {2 4 8 16 32}
set gated [dict create]
foreach bin $bins {
  dict set gated $bin [list 0 0]
}
set rtl_gates 0
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_property $cell full_name]
  if {[string match *u_gate $name]} {
    incr rtl_gates
    continue
  }
  set sinks 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]]] {
    if {[get_property $pin direction] eq "input"} {
      incr sinks
    }
  }
  set bank 2
  foreach bin $bins {
    if {$sinks >= $bin} {
      set bank $bin
    }
  }
  lassign [dict get $gated $bank] gates registers
  dict set gated $bank [list [incr gates] [incr registers $sinks]]
}

set report [open $out_dir/clock_gates.txt w]
puts $report [format "%-16s %6d" "rtl gates" $rtl_gates]
puts $report [format "%-16s %6s %9s" "registers behind" "gates" "registers"]
foreach bin $bins {
  lassign [dict get $gated $bin] gates registers
  puts $report [format "%-16s %6d %9d" "$bin or more" $gates $registers]
}
close $report
