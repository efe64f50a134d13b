# ECO step after each route (round ECO_ROUND). flow/eco_check.tcl has run the
# router's checker around the nets that the route wrote, on this round's
# database and on the final one. Where the round has markers that the final
# database has not, and in rounds 1 and 2 only, every net on such a marker and
# every net whose guides come within 1 um of one is routed again, so that the
# router sees both sides of each conflict as routed nets, and the next round's
# database is written. Markers left after round 3 stay in the database for
# sign-off to report. Each step runs in a session of its own, since the
# router keeps the design that it read first.
set round $::env(ECO_ROUND)
set eco_db build/eco/round_$round.odb
source flow/eco_session.tcl
source flow/eco_route.tcl
set block [ord::get_db_block]

set markers [new_markers [read_markers build/eco/markers_$round.txt] \
  [read_markers build/eco/baseline_$round.txt]]
foreach marker $markers {
  puts "eco: round $round new marker: [join $marker { }]"
}
if {![llength $markers]} {
  puts "eco: round $round leaves no marker at the router's check that the final database does not have"
  exit 0
}
if {$round >= 3} {
  puts "eco: [llength $markers] markers left at the router's check after round $round"
  exit 0
}

set units [$block getDbUnitsPerMicron]
set next {}
set rects {}
foreach marker $markers {
  lassign $marker type layer names x0 y0 x1 y1
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set next $name $net
    }
  }
  lappend rects [list [expr {int(($x0 - 1) * $units)}] [expr {int(($y0 - 1) * $units)}] \
    [expr {int(($x1 + 1) * $units)}] [expr {int(($y1 + 1) * $units)}]]
}
foreach net [nets_near $rects] {
  dict set next [$net getName] $net
}
global_route -start_incremental
dict for {name net} $next {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file build/eco/congestion_[expr {$round + 1}].rpt
set round [expr {$round + 1}]
puts "eco: round $round routes [dict size $next] nets on the markers or with guides within 1 um of them"
route_held $next build/eco/drc_$round.rpt
write_db build/eco/round_$round.odb
write_rerouted $next build/eco/rerouted_$round.txt
write_boxes $next build/eco/boxes_$round.txt
