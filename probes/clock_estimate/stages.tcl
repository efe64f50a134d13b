# clock arrival at FF at the input and output of every tree buffer and clock
# gate, as text for probes/clock_estimate/stages.py
source probes/clock_estimate/load.tcl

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
