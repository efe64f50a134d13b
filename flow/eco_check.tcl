# ECO check: the router's own checker over the boxes of round ECO_ROUND
# (build/eco/boxes_ROUND.txt) on the database ECO_CHECK_DB, its markers
# written to ECO_MARKERS, one a line: type, layer, nets, box in um. It runs
# in a session of its own, since the router keeps the design that it read
# first.
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db $::env(ECO_CHECK_DB)
set round $::env(ECO_ROUND)
set handle [open build/eco/boxes_$round.txt]
set boxes [split [string trimright [read $handle] "\n"] "\n"]
close $handle
if {![llength $boxes]} {
  error "eco: no check box in build/eco/boxes_$round.txt"
}
set out [open $::env(ECO_MARKERS) w]
set found {}
set index 0
set start [clock seconds]
foreach box $boxes {
  set file [file rootname $::env(ECO_MARKERS)]_$index.rpt
  file delete $file
  drt::check_drc -box $box -output_file $file -marker_name eco_check_$index
  if {![file exists $file]} {
    error "eco: the router's check wrote no report $file"
  }
  set text [read [set handle [open $file]]]
  close $handle
  set count 0
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n(?:\s*comment: [^\n]*\n)?\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set names {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend names $name
      }
    }
    # the router lists a marker's sources in the order of their objects in
    # memory, which can differ between sessions, so the names are sorted
    # for the comparison with the final database
    dict set found [join [list $type $layer [lsort $names] $x0 $y0 $x1 $y1] "\t"] 1
    incr count
  }
  if {$count != [regexp -all {violation type:} $text]} {
    error "eco: $file has a marker that this script cannot read"
  }
  incr index
}

# a marker on the edge between two boxes is reported by both
foreach marker [dict keys $found] {
  puts $out $marker
}
close $out
puts "eco: round $round check of $::env(ECO_CHECK_DB): [dict size $found] markers in $index boxes, [expr {[clock seconds] - $start}] s"
