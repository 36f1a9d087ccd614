proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_views: $name is not set"
  }
  return $::env($name)
}

set output [setting HANDOFF_DIR]
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_db [setting HANDOFF_DATABASE]

# ABSTRACT
# The block routes on M1 to M7, every layer that the chip has, so each layer
# is closed over the whole die and only the pins stay open.
set lef $output/burbot_dbf.lef
write_abstract_lef -bloat_occupied_layers $lef

# The writer's stamp holds its version. It is replaced, so that a new tool
# version alone does not change the committed view.
set file [open $lef r]
set text [read $file]
close $file
set end [string first "\n" $text]
if {![string match "#*" [string range $text 0 $end-1]]} {
  error "handoff_views: $lef does not begin with a comment"
}
set file [open $lef w]
puts -nonewline $file "# burbot_dbf abstract, written by make handoff from the routed database[string range $text $end end]"
close $file

# NETLISTS
# Tap, fill and decap cells carry no logic and are left out of the netlist
# without supplies. The netlist with supplies keeps every cell, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
        || [string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/burbot_dbf.v
write_verilog -include_pwr_gnd $output/burbot_dbf_pg.v

# INTEGRATION CONSTRAINTS
# Functional mode, read as before the clock tree, so that every port budget
# counts from the clock edge itself and names no pin inside the block. The
# chip's registers and the block's share that edge once the chip's tree is
# balanced to the insertion delay in the Liberty model.
set SIGNOFF_MODE func
read_sdc [setting HANDOFF_SDC]
set written $output/work/integration_all.sdc
write_sdc $written

# Clocks, port budgets, exceptions and case analysis stay. Drivers, loads
# and derates are the chip's own.
set kept {create_clock create_generated_clock set_clock_groups set_clock_uncertainty
  set_input_delay set_output_delay set_case_analysis set_false_path set_max_delay
  set_min_delay set_multicycle_path}
set file [open $written r]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set file [open $output/burbot_dbf.sdc w]
puts $file "# burbot_dbf integration constraints, mode func, written by make handoff from constraints/burbot_dbf.sdc"
set dropped [dict create]
foreach line $lines {
  set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
  if {$command eq "" || [string match "#*" [string trimleft $line]]} {
    continue
  }
  if {$command in $kept} {
    puts $file $line
  } else {
    dict incr dropped $command
  }
}
close $file
dict for {command count} $dropped {
  puts "handoff_views: integration constraints leave out $count $command"
}
