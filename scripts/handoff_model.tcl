proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_model: $name is not set"
  }
  return $::env($name)
}

# One corner a session, since a model written with several corners loaded
# can take the slow corner's clock-to-output times at the fast one.
set corner [setting HANDOFF_CORNER]
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_db [setting HANDOFF_DATABASE]
set clock_tree_built 1
set SIGNOFF_MODE func
read_sdc [setting HANDOFF_SDC]
set_propagated_clock [all_clocks]

# PARASITICS
# An extraction of this database is copied where there is one. Otherwise the
# routed wires are extracted here with the platform's rules.
set spef [setting HANDOFF_SPEF]
if {[info exists ::env(HANDOFF_SPEF_SOURCE)] && $::env(HANDOFF_SPEF_SOURCE) ne ""} {
  file copy -force $::env(HANDOFF_SPEF_SOURCE) $spef
  puts "handoff_model: $corner parasitics copied from $::env(HANDOFF_SPEF_SOURCE)"
} else {
  source [setting HANDOFF_RC_TCL]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [setting HANDOFF_RCX_RULES]
  write_spef $spef
  puts "handoff_model: $corner parasitics extracted with [setting HANDOFF_RCX_RULES]"
}
read_spef $spef

# TIMING MODEL
report_checks -path_delay min_max -format end -group_path_count 1
set liberty [setting HANDOFF_LIBERTY]
write_timing_model -library_name burbot_dbf_$corner -cell_name burbot_dbf $liberty

# The writer's stamp holds its version. It is replaced, so that a new tool
# version alone does not change the committed view.
set file [open $liberty r]
set text [read $file]
close $file
set end [string first "\n" $text]
if {![regexp {^/\*.*\*/$} [string range $text 0 $end-1]]} {
  error "handoff_model: $liberty does not begin with a comment"
}
set file [open $liberty w]
puts -nonewline $file "/* burbot_dbf at the $corner corner, written by make handoff from the routed database */[string range $text $end end]"
close $file
