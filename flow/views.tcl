# ----------------------------------------------------------------------------
# views.tcl    hand-off views of the final layout
# ----------------------------------------------------------------------------

source flow/corners.tcl

# One view a session: VIEW names it, and VIEW_CORNER the corner of a
# timing model
set view        [setting_from_env VIEW        ""]
set view_corner [setting_from_env VIEW_CORNER [lindex [corner_names] 0]]
set view_dir    [setting_from_env VIEW_DIR    [file join [file dirname $build_dir] views]]
set final_db    $build_dir/$design.final.odb
set spef_file   $view_dir/$design.spef
set report_dir  $view_dir/reports

if {$view ni {lef netlist sdc spef liberty}} {
  fail "views: VIEW must be lef, netlist, sdc, spef or liberty, not '$view'"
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
# Parasitics
# ----------------------------------------------------------------------------

# The platform's extraction rules hold one process model, so one SPEF
# serves every corner
if {$view eq "spef"} {
  load_stage $design.final
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  check_written $spef_file
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are read, since with several corners in one
# session the faster models take the slow corner's delays
if {$view eq "liberty"} {
  read_views
  foreach file [corner_libraries $view_corner] {
    read_liberty $file
  }
  read_db $final_db

  read_constraints "" read_sdc.$view_corner
  set_propagated_clock [all_clocks]

  read_spef $spef_file
  set model $view_dir/${design}_$view_corner.lib
  write_timing_model -library_name ${design}_$view_corner -cell_name $design $model

  # The model gives every supply the core voltage. IOVDD takes the value of
  # the pad library of this corner instead.
  set pad_library [lsearch -inline -glob [corner_libraries $view_corner] */sg13g2_io_*]
  set stream [open $pad_library r]
  set found [regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $stream] -> io_voltage]
  close $stream
  if {!$found || [replace_in_file $model {voltage_map\("IOVDD", [0-9.]+\)} "voltage_map(\"IOVDD\", $io_voltage)"] != 1} {
    fail "views: IOVDD voltage of $model not set from $pad_library"
  }
  check_written $model
}
