set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]

# PORTS BY EDGE
set edges {
  left  {smp_in_* prm_in_*}
  right {flt_out_*}
  top   {s_axi_* core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}
}

set ports [dict create left {} right {} top {}]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set edge {}
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set edge $side
      }
    }
  }
  if { $edge eq {} } {
    error "pins: port $name belongs to no edge"
  }
  dict lappend ports $edge $name
}

# The north edge keeps about 120 um round its centre. Pins that miss the gap
# between the north macro groups stand over the macros on M5 and M7, which the
# SRAMs leave free.
set north_span 120.0
set north_begin [expr { ($die_width - $north_span) / 2 }]
set north_end [expr { ($die_width + $north_span) / 2 }]

set_io_pin_constraint -pin_names [dict get $ports left] -region left:*
set_io_pin_constraint -pin_names [dict get $ports right] -region right:*
set_io_pin_constraint -pin_names [dict get $ports top] \
  -region [format "top:%.3f-%.3f" $north_begin $north_end]

dict for {side names} $ports {
  puts "pins: [llength $names] on the $side edge"
}
