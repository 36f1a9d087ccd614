set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  error "scan_swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# FLOPS TO SWAP
# SDFH and SDFL keep only QN, with QN = !(SE ? SI : D). A QN flop maps pin
# for pin. A Q flop gets an inverter behind QN, so the netlist keeps its
# function and the chain simply inverts at that stage.
set swaps {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])(QN?)x(\d+)(_ASAP7_75t_\w+)$} $master_name -> edge output drive flavour] } {
    if { [string match DFF* $master_name] } {
      lappend unscanned [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}${flavour}"]
  if { $scan_master eq "NULL" } {
    set scan_master [$db findMaster "SDF${edge}x1${flavour}"]
  }
  if { $scan_master eq "NULL" } {
    error "scan_swap: no scan twin for $master_name"
  }
  lappend swaps $inst $scan_master $output $flavour
}

# SWAP
set swapped 0
set inverted 0
foreach {inst scan_master output flavour} $swaps {
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm $output] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable_net
  if { $status ne "NONE" } {
    $flop setOrient $orient
    $flop setLocation [lindex $location 0] [lindex $location 1]
    $flop setPlacementStatus $status
  }

  if { $output eq "QN" } {
    if { $output_net ne "NULL" } {
      [$flop findITerm QN] connect $output_net
    }
  } elseif { $output_net ne "NULL" } {
    set inverter_master [$db findMaster "INVx2${flavour}"]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inverter"]
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops, $inverted of them with an output inverter"
if { [llength $unscanned] > 0 } {
  puts "scan_swap: [llength $unscanned] registers have no scan twin and stay off the chains:"
  foreach name $unscanned {
    puts "  $name"
  }
}
