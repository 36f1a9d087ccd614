set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A hardened block of the 96-channel part has chains of its own, fewer
# than the part's 32, and names their count in BURBOT_SCAN_CHAINS.
set chain_count 32
if { [info exists ::env(BURBOT_SCAN_CHAINS)] } {
  set chain_count $::env(BURBOT_SCAN_CHAINS)
}
set chain_limit 1500

if { [info exists ::env(RESULTS_DIR)] } {
  set chain_file $::env(RESULTS_DIR)/scan_chains.csv
} else {
  set chain_file scan_chains.csv
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
# Flops of dbf_reset_sync instances
proc is_synchronizer { name } {
  foreach pattern {*rst_sync* *reset_sync*} {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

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

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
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
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  set name [$inst getName]
  set unit $name
  if { [is_synchronizer $name] } {
    regsub {[./][^./]*$} $name {} unit
  }
  set group "$clock $edge"
  dict set units $group $unit 1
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
    set box [$flop getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $flops]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# CHAINS PER CLOCK
# Every clock gets at least one chain of its own and enough chains to stay
# under the length limit. The rest are shared out by flop count.
set groups [lsort [dict keys $units]]
set sizes [dict create]
set total 0
foreach group $groups {
  set size 0
  foreach unit [dict keys [dict get $units $group]] {
    incr size [llength [dict get $unit_flops $unit]]
  }
  dict set sizes $group $size
  incr total $size
}
set chains_for [dict create]
set assigned 0
foreach group $groups {
  set needed [expr { max(1, int(ceil([dict get $sizes $group] / double($chain_limit)))) }]
  dict set chains_for $group $needed
  incr assigned $needed
}
if { $assigned > $chain_count } {
  error "scan_stitch: $total flops need $assigned chains of at most $chain_limit"
}
while { $assigned < $chain_count } {
  set best {}
  set best_length 0
  foreach group $groups {
    set length [expr { [dict get $sizes $group] / double([dict get $chains_for $group]) }]
    if { $length > $best_length } {
      set best $group
      set best_length $length
    }
  }
  dict incr chains_for $best
  incr assigned
}

# ORDER BY LOCATION
# Each chain takes a vertical stripe of its clock's flops, runs south on the
# stripe's west half and back north on its east half, so both ends stay near
# the scan ports on the north edge.
set chains {}
foreach group $groups {
  set placed {}
  foreach unit [dict keys [dict get $units $group]] {
    set flops [order_stages [dict get $unit_flops $unit]]
    lappend placed [list $unit $flops {*}[unit_location $flops]]
  }
  set placed [lsort -real -index 2 $placed]
  set stripes [dict get $chains_for $group]
  set stripe_size [expr { [llength $placed] / double($stripes) }]
  for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
    set first [expr { round($stripe * $stripe_size) }]
    set last [expr { round(($stripe + 1) * $stripe_size) - 1 }]
    set members [lrange $placed $first $last]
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
    lappend chains [list [lindex $group 0] $flops]
  }
}

# STITCH
set chain_out [open $chain_file w]
puts $chain_out "chain,position,clock,instance"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set length [llength $flops]
  if { $length > $chain_limit } {
    error "scan_stitch: chain $index has $length flops"
  }
  if { [is_synchronizer [[lindex $flops end] getName]] } {
    error "scan_stitch: chain $index ends on a synchronizer"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "scan_stitch: no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }

  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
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
  incr index
}
close $chain_out

set scan_enable_net [[$block findBTerm scan_en] getNet]
puts "scan_stitch: $index chains, [llength [$scan_enable_net getITerms]] loads on scan_en, list in $chain_file"
foreach chain $chains {
  lassign $chain clock flops
  lappend lengths($clock) [llength $flops]
}
foreach clock [lsort [array names lengths]] {
  puts "scan_stitch: $clock chains of [lsort -integer -unique $lengths($clock)] flops"
}
