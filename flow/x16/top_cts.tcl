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
