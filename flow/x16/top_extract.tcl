# FINAL PARASITICS OF A DIRTY ROUTE
# The flow's final report keeps no parasitics while the route has shorts
# (RCX-0577). For a first pass routed with its violations left in, the
# routed wires are extracted here with the faults only warned of, so that
# the ECO stage and the hand-off can read the layout. Figures from them are
# not sign-off figures.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_extract: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting EXTRACT_THREADS]
read_db [setting EXTRACT_DATABASE]
source [setting EXTRACT_RC_TCL]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting EXTRACT_RCX_RULES] -for_timing
write_spef [setting EXTRACT_SPEF]
puts "top_extract: [setting EXTRACT_SPEF] written from [setting EXTRACT_DATABASE]"
