proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gate_enables: $name is not set"
  }
  return $::env($name)
}

# One corner a run: setup at the slow one, hold at the fast one
set corner [setting ENABLE_CORNER]
foreach lib [setting ENABLE_LIBS] {
  read_liberty $lib
}
read_db [setting ENABLE_DATABASE]
set clock_tree_built 1
source [setting ENABLE_RC_TCL]
read_spef [setting ENABLE_SPEF]
read_sdc [setting ENABLE_SDC]
read_spef [setting ENABLE_SPEF]

# SRAM CLOCK AND REQUEST GATES
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach kind {u_macro_gate u_request_gate} {
  set pins [get_pins -hierarchical *.$kind.u_icg/ENA]
  if {[llength $pins] != 36} {
    error "gate_enables: [llength $pins] enable pins of $kind, 36 expected"
  }
  foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay $check]
    if {$path eq ""} {
      error "gate_enables: no timed path to [get_full_name $pin]"
    }
    puts [format "ENABLE %s %s %s %.1f" $corner $check [get_full_name $pin] [expr {[get_property $path slack] * 1.0}]]
  }
}
