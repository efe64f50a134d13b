# clock arrival at FF at the input and output of every tree buffer and clock
# gate, on the global-route estimate (PROBE_SPEF unset, PROBE_LAYER_RC may name
# a file of set_layer_rc lines to use in place of the platform's) or on a
# sign-off SPEF, as text for probes/clock_estimate/stages.py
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

set out [open $::env(PROBE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set pins {CLK GCLK}
  } elseif {[string match BUF* $master]} {
    set pins {A Y}
  } else {
    continue
  }
  set input [$inst findITerm [lindex $pins 0]]
  if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set driver [[$input getNet] getFirstOutput]
  set parent [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  set times {}
  foreach pin $pins {
    lappend times [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
  }
  puts $out "[string map {\\ {}} [$inst getName]] $master [string map {\\ {}} $parent] $times"
}
close $out
