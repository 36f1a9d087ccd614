# SCAN FLOPS
source [file join [file dirname [file dirname [info script]]] scan_swap.tcl]

# ENGINE CLOCK LATENCY
# Until the tree is built the clocks are ideal, but each engine's model
# counts its own insertion delay from its clock pin, which the tree will
# clock that much early. The pin gets the engine's insertion delay at SS as
# a negative ideal latency, so that placement sees the engine's paths as
# they will be. Propagated clocks replace it after the tree.
foreach path $::env(X16_ENGINE_INSERTION_FILES) {
  set master dbf_[file tail [file dirname $path]]
  set insertion $::env(X16_ENGINE_INSERTION_DEFAULT)
  if {[file exists $path]} {
    set channel [open $path]
    regexp -line {^ss mean ([-0-9.]+) ps} [read $channel] -> insertion
    close $channel
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_clock_latency -clock core_clk [expr {-$insertion}] [get_pins [$inst getName]/clk]
      puts "top_post_floorplan: [$inst getName]/clk ideal latency -$insertion ps"
    }
  }
}
