# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, which builds a deep tree of
# small buffers. The tree is routed on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked far ahead of
# the registers around them. Their clock pins are taken off the clock before
# the tree is built, and post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts.tcl: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"
