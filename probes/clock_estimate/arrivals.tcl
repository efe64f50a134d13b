# register clock arrivals at FF, midway between early and late, either on
# the route stage's global-route estimate (PROBE_SPEF unset) or on a
# sign-off SPEF, as text for probes/clock_estimate/compare.py
set timing_corners {fast FF}
source flow/setup.tcl
read_db $::env(PROBE_DB)
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef -corner fast $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PROBE_OUT) w]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  puts $out "[sta::get_full_name $pin] [expr {[dict get $corners fast] * 1e12}]"
}
close $out

# leaf driver of each register, for grouping
set out [open $::env(PROBE_OUT).leaves w]
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    puts $out "[string map {\\ {}} [$inst getName]] [[$driver getInst] getName]"
  }
}
close $out
