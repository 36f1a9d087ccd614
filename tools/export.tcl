proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "export.tcl: $name is not set"
  }
  return $::env($name)
}

read_db [setting EXPORT_DATABASE]

# DEF
if {[info exists ::env(EXPORT_DEF)] && $::env(EXPORT_DEF) ne ""} {
  write_def $::env(EXPORT_DEF)
}

# NETLIST
# Tap, fill and decap cells carry no logic and are left out, so that the
# equivalence check sees only cells with a function.
if {[info exists ::env(EXPORT_VERILOG)] && $::env(EXPORT_VERILOG) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] \
          || [string match {DECAP*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(EXPORT_VERILOG)
}
