# report_net of every clock net at FF, on the global-route estimate
# (PROBE_SPEF unset) or on a sign-off SPEF, for probes/clock_estimate/nets.py
set timing_corners {fast FF}
source flow/setup.tcl
read_db $::env(PROBE_DB)
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef -corner fast $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend names [$net getName]
  }
}
foreach name [lsort $names] {
  report_net -digits 3 $name >> $::env(PROBE_OUT)
}
