# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, which builds a deep tree of
# small buffers. The tree is routed on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The tree builder puts macros on a tree of their own, clocked far ahead of
# the registers around them, and counts each SRAM's clock gate as the root of
# a branch. The clock pins of the gates in front of the SRAMs are taken off
# the clock before the tree is built, and post_cts.tcl hangs them on the
# register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set gated [[$inst findITerm clk] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set gate [[$gated getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts.tcl: [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set iterm [$gate findITerm CLK]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName] [$inst getName]]
  $iterm disconnect
}
puts "cts.tcl: [llength $::sram_clock_pins] SRAM clock gates taken off the clock"
