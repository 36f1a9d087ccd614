# ROUTED LAYOUT CHECK
# A routed database must carry a wire on every net with two or more
# terminals, and the router's final violation report must list none.
read_db $::env(ROUTE_DATABASE)
set block [ord::get_db_block]

set report $::env(ROUTE_DRC_REPORT)
if {![file exists $report]} {
  error "route_check: no violation report $report"
}
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts [format "route_check: %s, %d signal nets, %d without wires, %d router violations in %s" \
  $::env(ROUTE_DATABASE) $nets [llength $unrouted] $violations [file tail $report]]
if {$nets == 0} {
  error "route_check: no signal nets"
}
if {[llength $unrouted] > 0 || $violations > 0} {
  puts "route_check: unrouted [lrange $unrouted 0 9]"
  error "route_check: FAIL"
}
puts "route_check: PASS"
