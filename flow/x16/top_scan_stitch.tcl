set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 32
set chain_limit 1500

if { [info exists ::env(RESULTS_DIR)] } {
  set chain_file $::env(RESULTS_DIR)/scan_chains.csv
} else {
  set chain_file scan_chains.csv
}
set engine_file [file rootname $chain_file]_engines.csv

proc is_synchronizer { name } {
  foreach pattern {*rst_sync* *reset_sync*} {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

# ENGINE CHAINS
# The RTL passes top scan inputs straight to the engines' scan inputs. Each
# such top chain starts with the engine's chain and goes on from the
# engine's scan output through top flops to the top scan output of the same
# index. The engine's flop count comes from the chain lengths committed
# with its views, else from X16_ENGINE_CHAIN_FLOPS.
set engine_lengths [dict create]
foreach path $::env(X16_ENGINE_CHAIN_FILES) {
  if { ![file exists $path] } {
    continue
  }
  set master_name dbf_[file tail [file dirname $path]]
  set channel [open $path]
  foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    lassign [split $line ,] engine_index length
    dict set engine_lengths $master_name $engine_index $length
  }
  close $channel
}
set engine_chains [dict create]
for { set index 0 } { $index < $chain_count } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x64" } {
      continue
    }
    if { ![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> engine_index] } {
      error "top_scan_stitch: scan_in\[$index\] meets [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set head [$inst findITerm "scan_out\[$engine_index\]"]
    if { $head eq "NULL" } {
      error "top_scan_stitch: [$inst getName] has no scan_out\[$engine_index\]"
    }
    set master_name [[$inst getMaster] getName]
    set flops $::env(X16_ENGINE_CHAIN_FLOPS)
    if { [dict exists $engine_lengths $master_name] } {
      set flops [dict get $engine_lengths $master_name $engine_index]
    }
    dict set engine_chains $index [dict create inst $inst head $head engine_index $engine_index flops $flops \
      location [center [$inst getBBox]]]
  }
}

# SCAN FLOPS BY CLOCK
# A synchronizer's stages move as one unit, first stage ahead, so its first
# stage drives only the second stage and never a scan output.
set units [dict create]
set unit_flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master_name -> edge] } {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if { $clock eq {} } {
    error "top_scan_stitch: no clock port found behind [$inst getName]"
  }
  set name [$inst getName]
  set unit $name
  if { [is_synchronizer $name] } {
    regsub {[./][^./]*$} $name {} unit
  }
  dict set units "$clock $edge" $unit 1
  dict lappend unit_flops $unit $inst
}

# The net that feeds a flop's D, seen through one buffer or inverter
proc data_source { flop } {
  set net [[$flop findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs [$pin getNet]
      }
    }
    if { [llength $inputs] == 1 } {
      return [list $net [lindex $inputs 0]]
    }
  }
  return [list $net]
}

proc order_stages { flops } {
  set ordered {}
  set rest $flops
  while { [llength $rest] > 0 } {
    set first [lindex $rest 0]
    foreach flop $rest {
      set sources [data_source $flop]
      set fed_by_rest 0
      foreach other $rest {
        if { $other ne $flop && [[[$other findITerm QN] getNet] getName] in [lmap net $sources { $net getName }] } {
          set fed_by_rest 1
        }
      }
      if { !$fed_by_rest } {
        set first $flop
        break
      }
    }
    lappend ordered $first
    set rest [lsearch -all -inline -not -exact $rest $first]
  }
  return $ordered
}

proc unit_location { flops } {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [center [$flop getBBox]] fx fy
    set x [expr { $x + $fx }]
    set y [expr { $y + $fy }]
  }
  set count [llength $flops]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# CHAINS PER CLOCK
# The engine chains are on core_clk and keep their indexes. Every clock
# gets enough chains to stay under the length limit, counting the engine
# flops, and the rest are shared out by flop count. The other chains take
# the free indexes in clock order, so the axi_clk chain is chain 8.
set groups [lsort [dict keys $units]]
set engine_group {}
foreach group $groups {
  if { [lindex $group 0] eq "core_clk" && [lindex $group 1] eq "H" } {
    set engine_group $group
  }
}
if { [dict size $engine_chains] > 0 && $engine_group eq {} } {
  error "top_scan_stitch: no core_clk flops for the engine chains"
}
set engine_flops 0
dict for {index chain} $engine_chains {
  incr engine_flops [dict get $chain flops]
}
set sizes [dict create]
set chains_for [dict create]
set assigned 0
foreach group $groups {
  set size 0
  foreach unit [dict keys [dict get $units $group]] {
    incr size [llength [dict get $unit_flops $unit]]
  }
  dict set sizes $group $size
  if { $group eq $engine_group } {
    set needed [expr { max([dict size $engine_chains], int(ceil(($size + $engine_flops) / double($chain_limit)))) }]
  } else {
    set needed [expr { max(1, int(ceil($size / double($chain_limit)))) }]
  }
  dict set chains_for $group $needed
  incr assigned $needed
}
if { $assigned > $chain_count } {
  error "top_scan_stitch: the flops need $assigned chains of at most $chain_limit"
}
proc group_length { group } {
  upvar sizes sizes chains_for chains_for engine_group engine_group engine_flops engine_flops
  set size [dict get $sizes $group]
  if { $group eq $engine_group } {
    incr size $engine_flops
  }
  expr { $size / double([dict get $chains_for $group]) }
}
while { $assigned < $chain_count } {
  set best {}
  set best_length 0
  foreach group $groups {
    set length [group_length $group]
    if { $length > $best_length } {
      set best $group
      set best_length $length
    }
  }
  dict incr chains_for $best
  incr assigned
}

set free_indexes {}
for { set index 0 } { $index < $chain_count } { incr index } {
  if { ![dict exists $engine_chains $index] } {
    lappend free_indexes $index
  }
}

# ORDER BY LOCATION
# Each chain takes a vertical stripe of its clock's flops, runs south on the
# stripe's west half and back north on its east half, so its end stays near
# the scan ports on the north edge. An engine chain takes one of the stripes
# nearest its engine, with fewer top flops by the engine's own.
proc cut_stripes { placed targets } {
  set stripes {}
  set first 0
  set total 0
  foreach item $placed {
    incr total [llength [lindex $item 1]]
  }
  set wanted [tcl::mathop::+ {*}$targets]
  set scale [expr { $total / double($wanted) }]
  set edge 0.0
  set position 0
  set count 0
  foreach target [lrange $targets 0 end-1] {
    set edge [expr { $edge + $target * $scale }]
    set members {}
    while { $position < [llength $placed] && $count + [llength [lindex $placed $position 1]] / 2.0 <= $edge } {
      lappend members [lindex $placed $position]
      incr count [llength [lindex $placed $position 1]]
      incr position
    }
    lappend stripes $members
  }
  lappend stripes [lrange $placed $position end]
  return $stripes
}

proc stripe_x { members } {
  set x 0.0
  set size 0
  foreach item $members {
    set weight [llength [lindex $item 1]]
    set x [expr { $x + [lindex $item 2] * $weight }]
    incr size $weight
  }
  expr { $size ? $x / $size : 0.0 }
}

set chains {}
foreach group $groups {
  set placed {}
  foreach unit [dict keys [dict get $units $group]] {
    set flops [order_stages [dict get $unit_flops $unit]]
    lappend placed [list $unit $flops {*}[unit_location $flops]]
  }
  set placed [lsort -real -index 2 $placed]
  set count [dict get $chains_for $group]
  set indexes [lrepeat $count {}]

  if { $group eq $engine_group } {
    set length [group_length $group]
    set stripes [cut_stripes $placed [lrepeat $count 1.0]]
    set taken {}
    dict for {index chain} $engine_chains {
      set engine_x [lindex [dict get $chain location] 0]
      set best {}
      set best_distance {}
      for { set stripe 0 } { $stripe < $count } { incr stripe } {
        if { $stripe in $taken } {
          continue
        }
        set distance [expr { abs([stripe_x [lindex $stripes $stripe]] - $engine_x) }]
        if { $best_distance eq {} || $distance < $best_distance } {
          set best $stripe
          set best_distance $distance
        }
      }
      lappend taken $best
      lset indexes $best $index
    }
    set targets {}
    for { set stripe 0 } { $stripe < $count } { incr stripe } {
      set index [lindex $indexes $stripe]
      if { $index ne {} } {
        lappend targets [expr { $length - [dict get $engine_chains $index flops] }]
      } else {
        lappend targets $length
      }
    }
    set stripes [cut_stripes $placed $targets]
  } else {
    set stripes [cut_stripes $placed [lrepeat $count 1.0]]
  }
  for { set stripe 0 } { $stripe < $count } { incr stripe } {
    if { [lindex $indexes $stripe] eq {} } {
      set free_indexes [lassign $free_indexes index]
      lset indexes $stripe $index
    }
  }

  foreach members $stripes index $indexes {
    set half [expr { [llength $members] / 2 }]
    set west [lsort -real -decreasing -index 3 [lrange $members 0 [expr { $half - 1 }]]]
    set east [lsort -real -increasing -index 3 [lrange $members $half end]]
    set order [concat $west $east]

    set tail [llength $order]
    while { $tail > 0 && [llength [lindex $order [expr { $tail - 1 }] 1]] > 1 } {
      incr tail -1
    }
    if { $tail > 0 && $tail < [llength $order] } {
      set last_single [lindex $order [expr { $tail - 1 }]]
      set order [lreplace $order [expr { $tail - 1 }] [expr { $tail - 1 }]]
      lappend order $last_single
    }

    set flops {}
    foreach item $order {
      lappend flops {*}[lindex $item 1]
    }
    lappend chains [list $index [lindex $group 0] $flops]
  }
}
set chains [lsort -integer -index 0 $chains]

# STITCH
set chain_out [open $chain_file w]
puts $chain_out "chain,position,clock,instance"
set engine_out [open $engine_file w]
puts $engine_out "chain,engine,engine_chain,engine_flops,top_flops"
foreach chain $chains {
  lassign $chain index clock flops
  set length [llength $flops]
  if { [dict exists $engine_chains $index] } {
    set engine [dict get $engine_chains $index]
    incr length [dict get $engine flops]
    set previous [output_net [dict get $engine head] "[[dict get $engine inst] getName]_scan_out_[dict get $engine engine_index]"]
    puts $engine_out "$index,[[dict get $engine inst] getName],[dict get $engine engine_index],[dict get $engine flops],[llength $flops]"
  } else {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if { $scan_in eq "NULL" } {
      error "top_scan_stitch: no scan_in\[$index\] port"
    }
    set previous [$scan_in getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
  }
  if { $length > $chain_limit } {
    error "top_scan_stitch: chain $index has $length flops"
  }
  if { [llength $flops] == 0 } {
    error "top_scan_stitch: chain $index has no top flops"
  }
  if { [is_synchronizer [[lindex $flops end] getName]] } {
    error "top_scan_stitch: chain $index ends on a synchronizer"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_out eq "NULL" } {
    error "top_scan_stitch: no scan_out\[$index\] port"
  }

  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "[$flop getName]_scan"]
    puts $chain_out "$index,$position,$clock,[$flop getName]"
    incr position
  }

  # The RTL ties every scan output low. The tie and any buffers that served
  # only this port go before the port joins the last flop of its chain.
  set tie_net [$scan_out getNet]
  if { $tie_net ne "NULL" } {
    $scan_out disconnect
    while { $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      set driver [[lindex [$tie_net getITerms] 0] getInst]
      set next_net "NULL"
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set next_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
      set tie_net $next_net
    }
  }
  $scan_out connect $previous
  lappend lengths($clock) $length
}
close $chain_out
close $engine_out

set scan_enable_net [[$block findBTerm scan_en] getNet]
puts "top_scan_stitch: [llength $chains] chains, [dict size $engine_chains] of them through an engine,\
  [llength [$scan_enable_net getITerms]] loads on scan_en, list in $chain_file"
foreach clock [lsort [array names lengths]] {
  puts "top_scan_stitch: $clock chains of [lsort -integer -unique $lengths($clock)] flops"
}
