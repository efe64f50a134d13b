# ECO, last step: fill and views of the last round's database (ECO_ROUND).
set eco_db build/eco/round_$::env(ECO_ROUND).odb
source flow/eco_session.tcl

# fill and views
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db build/eco/bitonto_itc.odb
write_def build/eco/bitonto_itc.def
source flow/stream.tcl
stream_gds build/eco/bitonto_itc.def build/eco/bitonto_itc.gds

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage build/eco/after.rpt
