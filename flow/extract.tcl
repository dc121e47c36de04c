# ----------------------------------------------------------------------------
# extract.tcl    nominal parasitics of a routed DEF
# ----------------------------------------------------------------------------

source flow/common.tcl

set def_file  [setting_from_env EXTRACT_DEF  ""]
set spef_file [setting_from_env EXTRACT_SPEF ""]
if {$def_file eq "" || $spef_file eq ""} {
  fail "extract: EXTRACT_DEF and EXTRACT_SPEF must be set"
}

read_views
read_def $def_file

# Contact and via resistances of the technology LEF, in ohms, as in the
# views' SPEF (flow/views.tcl)
foreach {layer resistance} {
  Cont     22.0
  Via1     20.0
  Via2     20.0
  Via3     20.0
  Via4     20.0
  TopVia1   4.0
  TopVia2   2.2
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef_file
