# PORT BUFFERS
# Every signal port of a layout must meet only a buffer, an inverter or a
# tie cell. A port that reaches a flop or a gate directly takes the wire's
# and the driver's variation into that cell's timing, and hold repair can
# no longer pad it.
read_db $::env(PORT_DATABASE)
set block [ord::get_db_block]

set allowed {BUF* INV* HB* TIE*}
set ports 0
set open {}
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    lappend open [$bterm getName]
    continue
  }
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
  set cells [$net getITerms]
  if { [llength $cells] == 0 } {
    lappend open [$bterm getName]
  }
  foreach iterm $cells {
    set master [[$iterm getInst] getMaster]
    set kept 0
    foreach pattern $allowed {
      if { [string match $pattern [$master getName]] } {
        set kept 1
      }
    }
    if { !$kept } {
      lappend bare [format "%s meets %s (%s)" [$bterm getName] [[$iterm getInst] getName] [$master getName]]
    }
  }
}

foreach line $bare {
  puts "port_buffers: $line"
}
foreach name $open {
  puts "port_buffers: $name has no cell"
}
puts [format "port_buffers: %d signal ports, %d meet logic with no buffer, %d with no cell" $ports [llength $bare] [llength $open]]
if { $ports == 0 } {
  error "port_buffers: no signal ports in $::env(PORT_DATABASE)"
}
if { [llength $bare] > 0 } {
  error "port_buffers: FAIL"
}
puts "port_buffers: PASS"
