# ----------------------------------------------------------------------------
# views.tcl    hand-off views of the final layout
# ----------------------------------------------------------------------------

source flow/corners.tcl

# One view a session: VIEW names it, and VIEW_CORNER the corner of a
# parasitics file
set view        [setting_from_env VIEW        ""]
set view_corner [setting_from_env VIEW_CORNER [lindex [corner_names] 0]]
set view_dir    [setting_from_env VIEW_DIR    [file join [file dirname $build_dir] views]]
set final_db    $build_dir/$design.final.odb
set final_def   $build_dir/$design.final.def
set spef_file   $view_dir/${design}_$view_corner.spef
set report_dir  $view_dir/reports

if {$view ni {lef netlist sdc spef}} {
  fail "views: VIEW must be lef, netlist, sdc or spef, not '$view'"
}
if {$view_corner ni [corner_names]} {
  fail "views: no corner $view_corner"
}
file mkdir $view_dir $report_dir

# Edits a written view in place, and returns the number of replacements
proc replace_in_file {file pattern replacement} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set count [regsub -all -line $pattern $text $replacement text]
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
  return $count
}

proc check_written {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      fail "views: $file is missing or empty"
    }
    puts [format "%-40s %12d bytes" [file tail $file] [file size $file]]
  }
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  check_written $view_dir/$design.lef
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if {$view eq "netlist"} {
  read_db $final_db

  # Simulation netlist without bond pads, pad corners and fillers
  write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$filler_cells] \
    $view_dir/$design.v

  # LVS netlist with every cell and supply connection
  write_verilog -include_pwr_gnd $view_dir/$design.pg.v

  check_written [list $view_dir/$design.v $view_dir/$design.pg.v]
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The constraints are written as the flow reads them behind the tree rather
# than copied, so that each mode stands in one file with propagated clocks
# and every query resolved on the final netlist. The committed files source
# each other and build their lists in Tcl, which not every reader takes.
if {$view eq "sdc"} {
  load_stage_corners $design.final
  read_constraints_after_tree
  set written {}
  foreach {mode files} $timing_modes {
    set file $view_dir/$design.$mode.sdc
    write_mode_sdc $mode $file

    # The board's driving cell is written with the library of the first
    # corner. That name is taken out, so that the cell is found at whichever
    # corner the reader loads.
    replace_in_file $file {^set_driving_cell -library \S+ } {set_driving_cell }
    lappend written $file
  }
  check_written $written
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

# This view runs in OpenROAD on the DEF, since its extraction gives
# sign-off's figures. The router's own reads 5% more wire capacitance from
# the same rules, and the median net differs by 8%.
if {$view eq "spef"} {
  read_views
  read_def $final_def

  # Contact and via resistances of the technology LEF, in ohms. The layout
  # stages keep the platform's via estimates from setRC.tcl, a tenth of
  # these, in their databases, so the values are set before extraction.
  set cut_resistances {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
  }
  foreach {layer resistance} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
  }

  # The kit's rules are nominal. Each corner scales their capacitance, and
  # resistance stays the same at every corner.
  set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set capacitance_factors {
    slow_1p08V_125C  1.12
    typ_1p20V_25C    1.00
    fast_1p32V_m40C  0.88
  }
  extract_parasitics -ext_model_file $extraction_rules
  set factor [dict get $capacitance_factors $view_corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef_file
  check_written $spef_file
}
