# Session of each ECO step: the database named by eco_db, the layers, the
# routing layers, the cells the repairs may use and the flow SDC.
source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_db $eco_db

# layers
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, so they take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]
file mkdir build/eco

# constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source constraints/flow.sdc
proc report_stage {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

