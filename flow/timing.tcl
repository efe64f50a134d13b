source flow/setup.tcl

set mode $::env(MODE)
read_db build/place/placed.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
set report build/place/timing_$mode.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
