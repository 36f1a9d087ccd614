proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Internal times are in seconds.
proc report_slack {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  puts [format "eco.tcl: %s: setup WNS %.2f ps, TNS %.2f ps, %d endpoints failing" \
    $when [expr {min($setup, 0.0)}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] $setup_count]
  puts [format "eco.tcl: %s: hold WNS %.2f ps, TNS %.2f ps, %d endpoints failing" \
    $when [expr {min($hold, 0.0)}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] $hold_count]
  puts [format "eco.tcl: %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $when $setup $hold]
  return [expr {$setup_count + $hold_count}]
}

# Master, location and pin connections of every instance, to find the nets
# whose routes the repair and legalizing have broken.
proc placement_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] $pins]
  }
  return $snapshot
}

proc write_outputs {output} {
  write_db $output.odb
  write_def $output.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
          || [string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output.v
}

# The router's report is empty when it ends clean. Anything else in it is
# counted as a violation, so that a changed format is never read as clean.
proc router_violations {report} {
  if {![file exists $report]} {
    error "eco.tcl: the router wrote no report $report"
  }
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  set violations [regexp -all -line {^violation type} $text]
  if {$violations == 0 && $text ne ""} {
    set violations [llength [split $text "\n"]]
  }
  return $violations
}

# HOLD BUFFERS THAT SETUP CANNOT AFFORD
# The hold repair of earlier stages pads paths before their wires are known,
# and the routed wires can leave a path with more hold slack than it needs and
# less setup slack than the margin. For each endpoint below the setup margin,
# the chain of single-load buffers into it is followed back; the first hold
# buffer on it is removed where the endpoint's hold slack, less that buffer's
# delay at the fast corner, still meets the hold margin. The hold repair that
# follows restores anything that hold then misses. Times are in ps here.
proc spare_hold_buffers {block} {
  set names {}
  set setup_margin [setting ECO_SETUP_MARGIN]
  set hold_margin [setting ECO_HOLD_MARGIN]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set endpoint [get_property $path endpoint]
    set hold [get_property $endpoint slack_min]
    set iterm [$block findITerm [get_full_name $endpoint]]
    if {$iterm eq "NULL"} {
      continue
    }
    for {set step 0} {$step < 8} {incr step} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        break
      }
      set loads 0
      set driver "NULL"
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        } else {
          incr loads
        }
      }
      if {$driver eq "NULL" || $loads != 1} {
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {![string match {BUF*} [[$inst getMaster] getName]]} {
        break
      }
      set input "NULL"
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set input $term
        }
      }
      if {$input eq "NULL"} {
        break
      }
      if {[string match {hold*} $name] && ![$inst isDoNotTouch]} {
        set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set in [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set delay [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                             [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
        if {$hold - $delay >= $hold_margin && [lsearch -exact $names $name] < 0} {
          lappend names $name
        }
        break
      }
      set iterm $input
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Fill is taken out so that buffers and resized cells find room, and put
# back once the router is done.
proc eco_round {block output round} {
  remove_fillers
  set before [placement_snapshot $block]
  global_route -start_incremental

  # Cells that a hook chose to resize before the repair
  foreach {name master} $::eco_cell_swaps {
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $master
    $inst setDoNotTouch $kept
  }
  set ::eco_cell_swaps {}

  # SLEW AND LOAD
  # Where a margin is given (ECO_SLEW_MARGIN, percent of each limit), nets
  # within it of a slew or load limit are repaired first: the routed wires
  # can leave a net just over a limit that placement and global route kept.
  set slew_margin [optional ECO_SLEW_MARGIN]
  if {$slew_margin ne ""} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  }

  # REPAIR
  # Each repair runs only where its own check fails, because the hold repair
  # also pads endpoints that already meet, which widens the change.
  # ECO_SPARE_HOLD_BUFFERS=0 leaves the hold buffers in place.
  if {[optional ECO_SPARE_HOLD_BUFFERS] ne "0" && [sta::worst_slack_cmd max] * 1e12 < [setting ECO_SETUP_MARGIN]} {
    puts "eco.tcl: round $round: [spare_hold_buffers $block] hold buffers removed from paths below the setup margin"
  }
  if {[sta::worst_slack_cmd max] * 1e12 < [setting ECO_SETUP_MARGIN]} {
    repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN] -skip_pin_swap
  }
  if {[sta::worst_slack_cmd min] * 1e12 < [setting ECO_HOLD_MARGIN]} {
    repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] -skip_pin_swap
  }

  # LEGALIZE
  detailed_placement
  check_placement -verbose

  # NETS TO REROUTE
  # Every net on a new, moved, resized or reconnected instance loses its
  # wires, and the incremental global route gives those nets new guides.
  set after [placement_snapshot $block]
  set dirty [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach {pin net} [lindex $state 4] {
      dict set dirty $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 4] {
        dict set dirty $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 4] {
        dict set dirty $net 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco.tcl: round $round: [dict size $dirty] nets touched, wires removed from $destroyed"
  global_route -end_incremental

  # ROUTE
  set drc_report $output.drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set violations [router_violations $drc_report]
  if {$violations > 0} {
    write_db $output.drc.odb
    error "eco.tcl: round $round: the router left $violations violations, see $drc_report and $output.drc.odb"
  }
  if {![design_is_routed]} {
    error "eco.tcl: round $round: nets are left unrouted"
  }
  puts "eco.tcl: round $round: the router left no violations"

  # FILL AND SUPPLIES
  filler_placement [setting ECO_FILL_CELLS]
  global_connect

  # EXTRACTION
  extract_parasitics -ext_model_file [setting ECO_RCX_RULES]
  write_spef $output.spef
  read_parasitics $output.spef
}

# The kit has one set of extraction rules, and each corner reads the same
# file. Read once, the fast corner kept the slow corner's wire delays.
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# An ECO round starts where the worst slack of a check is below its margin,
# since sign-off's own extraction has read hold up to 1.3 ps worse than the
# flow's.
proc needs_repair {} {
  set electrical 0
  if {[optional ECO_SLEW_MARGIN] ne ""} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  expr {[sta::worst_slack_cmd max] * 1e12 < [setting ECO_SETUP_MARGIN]
    || [sta::worst_slack_cmd min] * 1e12 < [setting ECO_HOLD_MARGIN] || $electrical > 0}
}

set output [setting ECO_OUTPUT]
file delete -force $output.spef $output.drc.rpt $output.drc.odb
set_thread_count [setting ECO_THREADS]

# LIBRARIES
define_corners slow fast
foreach lib [setting ECO_SLOW_LIBS] {
  read_liberty -corner slow $lib
}
foreach lib [setting ECO_FAST_LIBS] {
  read_liberty -corner fast $lib
}

# DESIGN AND CONSTRAINTS
read_db [setting ECO_DATABASE]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [setting ECO_RC_TCL]
set_dont_use [setting ECO_DONT_USE]
define_process_corner -ext_model_index 0 X

# PARASITICS
# The flow's extraction is used where it belongs to this database. Without
# it the routed wires are extracted here.
set spef [optional ECO_SPEF]
if {$spef ne "" && [file exists $spef]} {
  puts "eco.tcl: parasitics from $spef"
  file copy -force $spef $output.spef
  read_parasitics $output.spef
} else {
  puts "eco.tcl: parasitics extracted from the routed wires"
  extract_parasitics -ext_model_file [setting ECO_RCX_RULES]
  write_spef $output.spef
  read_parasitics $output.spef
}

# Port budgets count from the mean clock arrival, which the constraints take
# when they are read, so they are read once the wires are known, as sign-off
# does. Read before the wires, they hid a hold miss of 2.2 ps at an input
# port that sign-off found. The ports' loads come with them, and the
# parasitics are read again after.
read_sdc [setting ECO_SDC]
read_parasitics $output.spef

# A hook may measure the extracted layout and name cells to resize in the
# first round (ECO_CLOCK_TCL, for the leads of hardened blocks' clocks).
set ::eco_cell_swaps {}
set clock_hook [optional ECO_CLOCK_TCL]
if {$clock_hook ne ""} {
  source $clock_hook
}

set failing [report_slack before]
if {![needs_repair] && [llength $::eco_cell_swaps] == 0} {
  puts "eco.tcl: every check meets its margin, $output.odb is the input database unchanged"
  write_outputs $output
  exit
}

# ROUNDS
# Extraction after routing reads a little worse than the repair's own
# estimate, and sign-off's extraction differs again by a fraction of a
# picosecond, so rounds go on while any check is below its margin, not only
# while an endpoint fails.
set rounds [setting ECO_ROUNDS]
for {set round 1} {$round <= $rounds && ($round == 1 || [needs_repair])} {incr round} {
  eco_round $block $output $round
  set failing [report_slack "round $round"]
}
write_outputs $output
if {$failing > 0} {
  error "eco.tcl: $failing endpoints still fail after $rounds rounds, $output.odb is written for inspection"
}
puts "eco.tcl: every endpoint meets setup and hold"
