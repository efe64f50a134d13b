# endpoint slacks of one mode for probes/stage_gap/gap.py, on the placement
# estimate that the clock-tree stage repairs on, on the global-route estimate
# (PROBE_GLOBAL, with the route stage's global.odb, whose guides it reads), or
# on sign-off's parasitics (PROBE_SPEF_SLOW and PROBE_SPEF_FAST). A fresh
# global route of a routed database is not offered, since it left over a
# thousand pins without a route (EST-0026).
source flow/setup.tcl
set_thread_count 4
read_db $::env(PROBE_DB)
if {[info exists ::env(PROBE_SPEF_SLOW)]} {
  read_spef -corner slow $::env(PROBE_SPEF_SLOW)
  read_spef -corner fast $::env(PROBE_SPEF_FAST)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(PROBE_GLOBAL)]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(PROBE_OUT) w]
foreach {corner kind delay} {slow setup max fast hold min} {
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 20000 -endpoint_path_count 1 -slack_max 200] {
    puts $out [format "%s %s %.2f" $kind [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $out
