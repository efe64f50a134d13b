# KLayout reads the LEF paths of a .lyt from the DEF's folder, and without
# them the GDS loses its vias with only a warning, so the run-time copy of the
# platform's .lyt names every LEF by its absolute path.
proc stream_gds {def gds} {
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    lappend lefs $::platform/lef/$master.lef
  }
  set template [open $::platform/KLayout/asap7.lyt]
  set tech [read $template]
  close $template
  set entries ""
  foreach lef $lefs {
    append entries "<lef-files>[file normalize $lef]</lef-files>"
  }
  regsub {<lef-files>.*?</lef-files>} $tech $entries tech
  set folder [file dirname $def]
  set out [open $folder/klayout.lyt w]
  puts -nonewline $out $tech
  close $out

  # the kit has no layout for the fakeram macros, which stay empty cells
  set cell_gds {}
  foreach vt {L R SL} {
    lappend cell_gds $::platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz -rd design_name=[[ord::get_db_block] getName] \
    -rd in_def=$def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$gds \
    -rd tech_file=$folder/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $folder/stream.log 2>@1
}
