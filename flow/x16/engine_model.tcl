proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "engine_model: $name is not set"
  }
  return $::env($name)
}

# One corner a session, since a model written with several corners loaded
# can take the slow corner's clock-to-output times at the fast one.
set corner [setting MODEL_CORNER]
foreach lib [setting MODEL_LIBS] {
  read_liberty $lib
}
read_db [setting MODEL_DATABASE]
set design [[ord::get_db_block] getName]
set clock_tree_built 1
set SIGNOFF_MODE func
read_sdc [setting MODEL_SDC]
set_propagated_clock [all_clocks]
read_spef [setting MODEL_SPEF]

# TIMING MODEL
report_checks -path_delay min_max -format end -group_path_count 1
set liberty [setting MODEL_LIBERTY]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# The writer's stamp holds its version. It is replaced, so that a new tool
# version alone does not change the committed view.
set file [open $liberty r]
set text [read $file]
close $file
set end [string first "\n" $text]
if {![regexp {^/\*.*\*/$} [string range $text 0 $end-1]]} {
  error "engine_model: $liberty does not begin with a comment"
}
set file [open $liberty w]
puts -nonewline $file "/* $design at the $corner corner, written from the routed database */[string range $text $end end]"
close $file
puts "engine_model: $corner model $liberty"
