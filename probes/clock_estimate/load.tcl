# the database at FF, on the route stage's global-route estimate (PROBE_SPEF
# unset, PROBE_LAYER_RC may name set_layer_rc lines to use in place of the
# platform's) or on a sign-off SPEF, with the flow constraints on the tree
set timing_corners {fast FF}
source flow/setup.tcl
read_db $::env(PROBE_DB)
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef -corner fast $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  if {[info exists ::env(PROBE_LAYER_RC)]} {
    source $::env(PROBE_LAYER_RC)
  }
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
