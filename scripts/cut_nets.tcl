# NETS ACROSS CUTS
# Signal nets whose terminals lie on both sides of each vertical cut
# (CUT_X, um) or horizontal cut (CUT_Y), by the units they connect. With
# CUT_SCAN set, vertical cuts every CUT_SCAN um are counted and the worst
# are listed.
read_db $::env(CUT_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {inst} {
  set master [$inst getMaster]
  if {[string match dbf_* [$master getName]]} {
    return engine
  }
  if {[$master isBlock]} {
    return sram
  }
  set name [$inst getName]
  if {[regexp {^u_wbuf[./](g_[a-z_]+)} $name -> group]} {
    return "u_wbuf.$group"
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  return unnamed
}

proc net_class {units} {
  if {"sram" in $units || "u_above" in $units || "u_roi" in $units} {
    return "SRAM pins, wrappers, above-row and ROI stores"
  }
  if {"engine" in $units && "u_out_port" in $units} {
    return "engine results to the output skid"
  }
  if {"engine" in $units} {
    return "engine pins to and from the selects"
  }
  if {"u_wbuf.g_above_state" in $units || "u_wbuf.g_hwrite" in $units} {
    return "above-row strips and horizontal write select"
  }
  set named [lsearch -all -inline -not $units unnamed]
  if {[llength $named] > 0 && [lsort -unique $named] eq "u_out_port"} {
    return "inside the output skid"
  }
  if {[llength $named] == 0} {
    return "unnamed gates only"
  }
  return other
}

set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  set units {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    lappend units [unit_of [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
    lappend units port
  }
  if {[llength $xs] < 2} {
    continue
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [net_class [lsort -unique $units]]]
}
puts "cut_nets: $::env(CUT_DATABASE), [llength $spans] signal nets"

proc count_cut {spans axis position} {
  upvar dbu dbu
  set cut [expr {round($position * $dbu)}]
  array set count {}
  set all 0
  foreach span $spans {
    lassign $span lx ux ly uy class
    if {($axis eq "x" && $lx < $cut && $ux > $cut) || ($axis eq "y" && $ly < $cut && $uy > $cut)} {
      incr count($class)
      incr all
    }
  }
  return [list $all [array get count]]
}

foreach axis {x y} variable {CUT_X CUT_Y} {
  if {![info exists ::env($variable)]} {
    continue
  }
  foreach position $::env($variable) {
    lassign [count_cut $spans $axis $position] all classes
    puts [format "cut_nets: %s = %.1f um: %d nets" $axis $position $all]
    foreach {class number} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
      puts [format "cut_nets:   %-48s %6d" $class $number]
    }
  }
}

if {[info exists ::env(CUT_SCAN)]} {
  set die [$block getDieArea]
  set results {}
  for {set x $::env(CUT_SCAN)} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $::env(CUT_SCAN)}]} {
    lappend results [list $x [lindex [count_cut $spans x $x] 0]]
  }
  foreach result [lrange [lsort -index 1 -integer -decreasing $results] 0 4] {
    puts [format "cut_nets: worst x = %.1f um: %d nets" {*}$result]
  }
}
