# report_net of every clock net at FF, for probes/clock_estimate/nets.py
source probes/clock_estimate/load.tcl
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend names [$net getName]
  }
}
foreach name [lsort $names] {
  report_net -digits 3 $name >> $::env(PROBE_OUT)
}
