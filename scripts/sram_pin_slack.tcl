proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sram_pin_slack: $name is not set"
  }
  return $::env($name)
}

# One mode and corner a run, as in sign-off
set mode [setting SRAM_SLACK_MODE]
set corner [setting SRAM_SLACK_CORNER]
foreach lib [setting SRAM_SLACK_LIBS] {
  read_liberty $lib
}
read_db [setting SRAM_SLACK_DATABASE]
set clock_tree_built 1
set SIGNOFF_MODE $mode
source [setting SRAM_SLACK_RC_TCL]
read_spef [setting SRAM_SLACK_SPEF]
read_sdc [setting SRAM_SLACK_SDC]
read_spef [setting SRAM_SLACK_SPEF]

# SRAM PINS
# Inputs are endpoints. Read data is reached through the output pins, since
# a macro's paths start at its clock pin.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 36} {
  error "sram_pin_slack: [llength $srams] SRAMs, 36 expected"
}
proc worst {delay args} {
  set path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$path eq ""} {
    error "sram_pin_slack: no timed path ($args) for $delay"
  }
  set path [lindex $path 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach check {setup hold} delay {max min} {
  foreach port {addr_in we_in ce_in wd_in rd_out} {
    set pins [get_pins -of_objects $srams -filter "lib_pin_name =~ $port*"]
    if {$port eq "rd_out"} {
      lassign [worst $delay -through $pins] slack startpoint endpoint
    } else {
      lassign [worst $delay -to $pins] slack startpoint endpoint
    }
    puts [format "SRAM %s %s %s %s %.2f %s %s" $mode $corner $check $port $slack $startpoint $endpoint]
  }
  lassign [worst $delay] slack startpoint endpoint
  puts [format "SRAM %s %s %s all %.2f %s %s" $mode $corner $check $slack $startpoint $endpoint]
}
