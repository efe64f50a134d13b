# the database and picture are the placed ones unless PICTURE_DB and
# PICTURE_OUT name others; PICTURE_HIDE lists the layers left out
set db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "build/place/placed.odb"}]
set out [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "build/place/placed.png"}]
set hide [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : "M5 M6 M7 M8 M9"}]
read_db $db

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
# a routed database shows its signal and clock wires
if {[info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
}
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer $hide {
  gui::set_display_controls "Layers/$layer" visible false
}
# the viewer leaves out cells narrower than a pixel, so the picture is drawn wide
save_image -area $area -width 1400 $out
