source flow/setup.tcl

read_db build/route/route.odb

# fill
# plain fillers only, since decap cells placed after routing can break the
# spacing to signal wires. The taps stay where they are.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies

file mkdir build/final
write_db build/final/bitonto_itc.odb
write_def build/final/bitonto_itc.def

# stream with the platform's layer map
source flow/stream.tcl
stream_gds build/final/bitonto_itc.def build/final/bitonto_itc.gds
