# register clock arrivals at FF, midway between early and late, as text
# for probes/clock_estimate/compare.py
source probes/clock_estimate/load.tcl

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
