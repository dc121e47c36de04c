# ----------------------------------------------------------------------------
# port_timing.tcl    port paths of the final layout at one corner
# ----------------------------------------------------------------------------

source flow/corners.tcl

set corner      [setting_from_env PORT_CORNER [lindex [corner_names] 0]]
set spef_file   [setting_from_env PORT_SPEF   ""]
set sdc_file    [setting_from_env PORT_SDC    ""]
set report_file [setting_from_env PORT_REPORT ""]
set report_dir  [file dirname $report_file]

foreach file [list $spef_file $sdc_file] {
  if {![file exists $file]} {
    fail "port timing: no file '$file'"
  }
}
file mkdir $report_dir

# Sign-off reads the platform's copy of the cell library, whose pin loads
# have no ranges, and the kit's own copy times these paths up to 0.04 ns
# slower, so the platform's is read here
read_views
foreach file [corner_libraries $corner] {
  if {[string match sg13g2_stdcell_* [file tail $file]]} {
    set file $platform_dir/lib/[file tail $file]
  }
  read_liberty $file
}
read_def $build_dir/$design.final.def
read_spef $spef_file
read_constraints [list $sdc_file] read_sdc.ports_$corner

# Worst setup and hold path of each port group
set groups {
  -from {comp_data[*]}
  -from code_ready
  -to   {code_data[*]}
  -to   comp_ready
}
sta::redirect_file_begin $report_file
foreach {side ports} $groups {
  foreach delay {max min} {
    report_checks -path_delay $delay $side [get_ports $ports] \
      -format full -fields {fanout cap slew} -digits 4
  }
}
sta::redirect_file_end
puts [format "%-40s %12d bytes" [file tail $report_file] [file size $report_file]]
