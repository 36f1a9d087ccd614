# SRAM CLOCK GATES
source [file join [file dirname [file dirname [info script]]] cts.tcl]

# ENGINE CLOCK PINS
# An engine's clock pin leads its registers by the engine's own insertion
# delay, which the tree builder cannot see. The pins are taken off the clock
# before the tree is built, and top_engine_clock.tcl hangs them on it.
set ::engine_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {dbf_vedge dbf_hedge}} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "top_cts.tcl: [$inst getName] has no clock net"
  }
  lappend ::engine_clock_pins [list $iterm [[$iterm getNet] getName] [$inst getName]]
  $iterm disconnect
}
puts "top_cts.tcl: [llength $::engine_clock_pins] engine clock pins taken off the clock"

# CLOCK GATE COPIES
# Register clock gates whose registers the placer spread far apart are
# copied by place (top_gate_clone.tcl) where X16_GATE_CLONE_SPAN is set.
if {[info exists ::env(X16_GATE_CLONE_SPAN)] && $::env(X16_GATE_CLONE_SPAN) ne ""} {
  source [file join [file dirname [info script]] top_gate_clone.tcl]
}

# CLOCK GATES AT THEIR REGISTERS
# Register clock gates far from their registers are moved to them
# (top_gate_place.tcl) where X16_GATE_PLACE_DISTANCE is set.
if {[info exists ::env(X16_GATE_PLACE_DISTANCE)] && $::env(X16_GATE_PLACE_DISTANCE) ne ""} {
  source [file join [file dirname [info script]] top_gate_place.tcl]
}
