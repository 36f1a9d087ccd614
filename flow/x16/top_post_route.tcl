# UNROUTED NETS
# A first pass routed with its congestion left in can keep nets without
# wires, and the flow stops on them before it saves the database. The nets
# are counted and the database is saved first, so that the layout can be
# looked at and taken on; the flow's check still fails the stage.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "top_post_route: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
