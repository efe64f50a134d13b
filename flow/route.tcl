source flow/setup.tcl

read_db build/cts/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source constraints/flow.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# global routing counts little of the M2 rails and none of the V1 landings at
# the cell pins, so half of M2 is kept free for the detailed router.
set_global_routing_layer_adjustment M2 0.5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]
file mkdir build/route

proc report_stage {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $file
  report_clock_skew >> $file
}

# global route
# global_route stops with an error while any overflow is left.
pin_access
global_route -congestion_report_file build/route/congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_stage build/route/global_before_repair.rpt

# margins from run r08, whose repair here ended at -2.4 ps of setup and
# +4.4 ps of hold on global-route parasitics. Sign-off's extraction then read
# 2.5 ps less setup, 10.1 ps less hold at the scan inputs, whose budgets it
# takes at each corner on its own, and up to 151 ps more slew (471 ps against
# 320 on nets that span a whole lane column). Input ports are repaired
# against a minimum input delay 10 ps early. Runs r18 and r19 ended this
# repair at +15.6 ps of setup and sign-off read +9.3 ps at SS, so the setup
# margin is 16 ps, the 6.3 ps gap on top of the 9 ps that sign-off must keep.
repair_design -slew_margin 35 -cap_margin 20
set_input_delay -min -10 {*}$outside [concat $noc_inputs $other_inputs]
repair_timing -setup -setup_margin 16 -repair_tns 100 -verbose
# hold repair keeps the setup margin, because on NoC inputs that run far from
# their registers it otherwise lengthened the path until setup was spent
# (run r10: -10.3 ps; on run r20's placement and this flow's tree, +6.3 ps on
# noc_rx_data[81] without the margin and +20.9 ps worst with it).
# The SRAM inputs are repaired against a hold uncertainty of 22 ps, 14 ps
# more than the clock's. On run r21 this estimate read their hold 13.3 ps
# above sign-off's extraction (median of 109 inputs, 20.4 ps at the 95th
# percentile), against -4.5 and +0.5 ps at register data and scan inputs,
# since the macros' clocks come out 7 ps later against the register leaves
# once extracted (probes/stage_gap). They were 51 of the 70 endpoints within
# 10 ps of sign-off's worst hold before the ECO.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 22 $sram_clock_pins
repair_timing -hold -hold_margin 10 -setup_margin 16 -verbose
unset_clock_uncertainty -hold $sram_clock_pins
set_input_delay -min 0 {*}$outside [concat $noc_inputs $other_inputs]

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file build/route/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage build/route/global.rpt
write_db build/route/global.odb

# detailed route
# the database is written with any violations that are left, so that they can
# be read in it, and the routing check of sign-off fails on them.
detailed_route -output_drc build/route/drc.rpt \
  -save_guide_updates -drc_report_iter_step 10 -verbose 1

puts "route: [detailed_route_num_drvs] violations left after detailed routing"

global_connect
check_supplies
write_db build/route/route.odb

