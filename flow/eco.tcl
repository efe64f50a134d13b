# ECO on the final database by threshold-voltage swaps
# Each flavour of an ASAP7 cell (R, L, SL) has the same outline, pins and
# obstructions on the routing layers, and differs only in its VT layer. A
# swap therefore keeps every wire, so sign-off's parasitics of the final
# database hold for the ECO database and nothing is routed again. The ECOs
# of runs r09 to r12 rerouted the nets that they changed, and each left
# spacing markers between those nets and their neighbours.
package require json

# timing as sign-off judges it
# Sign-off times each mode and corner in a session of its own, on its own
# copies of the SEQ views (clock-gate arcs without a when condition) and its
# parasitics of the final database, which this session reads.
set signoff_run build/signoff_pre
set seq_lib_dir $signoff_run/liberty$::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![file isdirectory $seq_lib_dir]} {
  error "eco: no Liberty copies of the sign-off run in $seq_lib_dir"
}
set timing_corners {slow SS typical TT fast FF}
source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db build/final/bitonto_itc.odb
file mkdir build/eco
dict for {corner process} $timing_corners {
  read_spef -corner $corner $signoff_run/parasitics/$process.spef
}

# port budgets at each corner
# In a session of one corner, at_mean_arrival counts the port budgets from the
# register nearest that corner's mean clock arrival. With three corners it
# takes one register for all of them, which put a scan input's hold 3 ps
# above sign-off's in a repeat build of release 1.0. The func constraints are
# therefore read with maximum delays from the SS register and minimum delays
# from the FF register. On run r13's final database this view read hold
# exactly as sign-off at every corner, and setup at SS 3.4 ps below it on the
# NoC inputs.
proc nearest_register {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set offset [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    lappend ranked [list $offset [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "eco: no register of $clock at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc corner_budgets {clock} {
  set ::budget_max [list -clock $clock -reference_pin [nearest_register $clock slow]]
  set ::budget_min [list -clock $clock -reference_pin [nearest_register $clock fast]]
  return [list -clock $clock]
}

set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
if {[regsub -all {\[at_mean_arrival (\w+)\]} $text {[corner_budgets \1]} text] != 1} {
  error "eco: func.sdc must take its port budgets from one at_mean_arrival"
}
set count 0
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay -(max|min) } $line -> kind side]} {
    if {![regsub {\{\*\}\$outside } $line "{*}\$::budget_$side " line]} {
      error "eco: port budget without \$outside: $line"
    }
    incr count
  }
  lappend lines $line
}
if {!$count} {
  error "eco: func.sdc has no port budgets"
}
set ::clock_tree_built 1
eval [join $lines "\n"]
set_propagated_clock [all_clocks]
puts "eco: port budgets from [get_full_name [lindex $::budget_max end]] (max) and [get_full_name [lindex $::budget_min end]] (min)"

# scan hops
# func holds scan_en low and leaves the scan hops to shift mode, whose hold
# check is on the same edge and whose setup has a 10 ns period. The enable is
# freed here so that hold repair sees the hops, and their setup, which the
# 943 ps clock would time 26 ps short of sign-off, is left out.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
  }
}
set_false_path -setup -to $scan_inputs

proc report_stage {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $file
  report_checks -path_delay min -group_path_count 10 -format summary >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_stage build/eco/before.rpt

# margins from the measured gap
# The slack of this view is compared at each corner with sign-off's on the
# same database, and each margin grows by the most that this view reads
# above sign-off.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# worst slack of all corners in ps, from a path search
# After the hold trials of run r21, swaps tried and undone, the session's
# tracked worst setup slack read -1161.8 ps while a path search in the same
# session, sign-off, and the tracker itself after sta::arrivals_invalid all
# read +26.1 ps at SS. The guards therefore read the worst slack this way.
proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  return [get_property $path slack]
}

proc corner_slack {side corner} {
  set path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    error "eco: no $side path at $corner"
  }
  return [get_property [lindex $path 0] slack]
}

set handle [open $signoff_run/report.json]
set figures [dict get [json::json2dict [read $handle]] figures]
close $handle
set gap {max 0.0 min 0.0}
foreach {side figure} {max setup min hold} {
  dict for {corner process} $timing_corners {
    set signoff 1e6
    foreach mode {func shift bist} {
      set key ${figure}_slack_${mode}_${process}_ns
      if {![dict exists $figures $key]} {
        error "eco: sign-off figure $key is missing"
      }
      set signoff [expr {min($signoff, [dict get $figures $key] * 1e3)}]
    }
    set here [corner_slack $side $corner]
    puts [format "eco: %s at %s, this view %.2f ps, sign-off %.2f ps" $figure $process $here $signoff]
    dict set gap $side [expr {max([dict get $gap $side], $here - $signoff)}]
  }
}
set setup_margin [expr {5.0 + [dict get $gap max]}]
set hold_margin [expr {3.0 + [dict get $gap min]}]
set skew_limit [expr {0.05 * $clk_period}]
set skew_target [expr {$skew_limit - 4.0}]
puts [format "eco: margins setup %.2f ps, hold %.2f ps" $setup_margin $hold_margin]

# flavours from slow to fast
set flavours {R L SL}
proc flavour_of {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

# the next flavour in a direction (1 faster, -1 slower), or "" at the end
proc next_master {inst direction} {
  set found [flavour_of $inst]
  if {![llength $found]} {
    return ""
  }
  lassign $found base vt
  set index [expr {[lsearch -exact $::flavours $vt] + $direction}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $::flavours $index]]
}

set swaps {}
proc swap {inst master} {
  set name [$inst getName]
  if {![dict exists $::swaps $name]} {
    dict set ::swaps $name [[$inst getMaster] getName]
  }
  $inst swapMaster $master
}

# slack in ps, or a large number for a pin on no constrained path
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# worst slack of the instance's output pins in ps
proc output_slack {inst side} {
  set worst 1e6
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set worst [expr {min($worst, [pin_slack [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]] $side])}]
    }
  }
  return $worst
}

# standard cells on a path's data points, endpoint register last
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $insts $inst] >= 0} {
      continue
    }
    lappend insts $inst
  }
  return $insts
}

proc endpoint_slack {pin side} {
  return [pin_slack $pin $side]
}

# port registers
proc add_port_registers {paths side} {
  foreach path $paths {
    set cell [get_cells -quiet -of_objects [get_property $path $side]]
    if {$cell ne ""} {
      dict set ::port_registers [get_full_name $cell] 1
    }
  }
}
set port_registers {}
add_port_registers [find_timing_paths -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1] endpoint
add_port_registers [find_timing_paths -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1] startpoint

# mean register clock arrival at each corner, as sign-off measures it, and
# the offsets of the port registers from it: {register {corner ps}}
proc register_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  return $means
}

proc port_offsets {means} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach register [dict keys $::port_registers] {
    set pin [sta::find_pin $register/CLK]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict set offsets $register $corner [ps [expr {$time - [dict get $means $corner]}]]
      }
    }
  }
  return $offsets
}

# the largest offset of one register over the corners, with its sign
proc largest {corners} {
  set largest 0.0
  dict for {corner offset} $corners {
    if {abs($offset) > abs($largest)} {
      set largest $offset
    }
  }
  return $largest
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {register corners} $offsets {
    set worst [expr {max($worst, abs([largest $corners]))}]
  }
  return $worst
}

# clock buffers from a register's leaf up to the root
proc clock_drivers {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      break
    }
    lappend drivers $buffer
    set net [$input getNet]
  }
  return $drivers
}

# port registers far from the mean
# Sign-off holds each register on a port path within 5% of the period of the
# mean register clock arrival at each corner. Going up from the leaf of each
# register beyond the target, a clock buffer is made one flavour faster for
# a late register (slower for an early one) where that brings the register
# nearer the mean, no port register further from it than the worst so far,
# hold at both corners no lower below its margin and setup no more than
# 1 ps lower. A faster buffer near the root moves half the tree against the
# gated branches, which broke hold at SS by 9 ps on run r12's database
# before this check. The mean is measured again after each swap that is kept.
set means [register_means]
set offsets [port_offsets $means]
set worst [worst_offset $offsets]
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: worst port register offset %.1f ps, limit %.2f ps" $worst $skew_limit]
set late {}
dict for {register corners} $offsets {
  set offset [largest $corners]
  if {abs($offset) > $skew_target} {
    lappend late [list $register $offset]
  }
}
foreach entry [lsort -real -decreasing -index 1 $late] {
  lassign $entry register offset
  set offset [largest [dict get $offsets $register]]
  puts [format "eco: port register %s %.1f ps from the mean" $register $offset]
  set direction [expr {$offset > 0 ? 1 : -1}]
  foreach buffer [clock_drivers [sta::sta_to_db_inst [get_cells [string map {[ \\[ ] \\]} $register]]]] {
    if {abs($offset) <= $skew_target} {
      break
    }
    set master [next_master $buffer $direction]
    if {$master eq ""} {
      continue
    }
    set before [$buffer getMaster]
    $buffer swapMaster $master
    set trial [port_offsets $means]
    set trial_offset [largest [dict get $trial $register]]
    set trial_setup [worst_slack max]
    set trial_hold [worst_slack min]
    if {abs($trial_offset) < abs($offset) - 0.2 && [worst_offset $trial] <= $worst + 0.1 && \
        $trial_hold >= min($hold, $hold_margin) - 0.05 && $trial_setup >= min($setup, $setup_margin) - 1.0} {
      $buffer swapMaster $before
      swap $buffer $master
      set means [register_means]
      set offsets [port_offsets $means]
      set offset [largest [dict get $offsets $register]]
      set worst [worst_offset $offsets]
      set setup $trial_setup
      set hold $trial_hold
      puts [format "eco: clock buffer %s to %s, register %.1f ps, worst %.1f ps" [$buffer getName] [$master getName] $offset $worst]
    } else {
      $buffer swapMaster $before
    }
  }
}
puts [format "eco: worst port register offset %.1f ps after the clock swaps" $worst]

# endpoints below a margin, each with the cells of its worst path
# A swap frees the paths found before it, so the list is read at once.
proc failing {delay margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack \
      -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend found [list [get_property $path endpoint] [path_insts $path]]
  }
  return $found
}

# setup
# Each cell on a failing path is made one flavour faster while that raises
# the endpoint's slack and leaves the cell's own outputs at least the hold
# margin at both corners, or no worse where they were below it.
proc repair_setup {} {
  set changed 0
  foreach entry [failing max $::setup_margin] {
    lassign $entry endpoint insts
    foreach inst $insts {
      if {[endpoint_slack $endpoint max] >= $::setup_margin} {
        break
      }
      set master [next_master $inst 1]
      if {$master eq ""} {
        continue
      }
      set slack [endpoint_slack $endpoint max]
      set hold [output_slack $inst min]
      set before [$inst getMaster]
      $inst swapMaster $master
      set hold_after [output_slack $inst min]
      if {[endpoint_slack $endpoint max] > $slack + 0.1 && \
          ($hold_after >= $::hold_margin || $hold_after >= $hold)} {
        $inst swapMaster $before
        swap $inst $master
        incr changed
      } else {
        $inst swapMaster $before
      }
    }
  }
  return $changed
}

# hold
# Each cell on a failing hold path, the launching register included, is made
# one flavour slower while that raises the endpoint's hold slack and leaves
# the cell's own outputs at least the setup margin at both corners.
proc repair_hold {} {
  set changed 0
  foreach entry [failing min $::hold_margin] {
    lassign $entry endpoint insts
    # the endpoint register's own flavour moves its hold time, not the path
    set insts [lrange $insts 0 end-1]
    foreach inst $insts {
      if {[endpoint_slack $endpoint min] >= $::hold_margin} {
        break
      }
      set master [next_master $inst -1]
      if {$master eq ""} {
        continue
      }
      set slack [endpoint_slack $endpoint min]
      set before [$inst getMaster]
      $inst swapMaster $master
      if {[endpoint_slack $endpoint min] > $slack + 0.1 && [output_slack $inst max] >= $::setup_margin} {
        $inst swapMaster $before
        swap $inst $master
        incr changed
      } else {
        $inst swapMaster $before
      }
    }
  }
  return $changed
}

# clocks of hold paths
# A hold path whose data cells are all RVT can still gain from its clocks.
# Each buffer that clocks only the launching side is made one flavour
# slower, and each that clocks only the capturing side one flavour faster,
# leaf buffers first. A swap is kept where it raises the endpoint's hold
# slack, lowers neither worst hold below its margin nor worst setup below
# its margin or its present value, whichever is lower, and puts no port
# register further from the mean than the worst so far or the target. In
# run r16 a scan hop between two leaves 70 ps apart kept -11.2 ps at FF
# after its data cells had all been made RVT.
proc clock_candidates {launch capture} {
  set launch_side [clock_drivers $launch]
  set capture_side [clock_drivers $capture]
  set candidates {}
  foreach buffer $launch_side {
    if {[lsearch -exact $capture_side $buffer] < 0} {
      lappend candidates [list [llength $candidates] $buffer -1]
    }
  }
  set index 0
  foreach buffer $capture_side {
    if {[lsearch -exact $launch_side $buffer] < 0} {
      lappend candidates [list $index $buffer 1]
      incr index
    }
  }
  return [lsort -integer -index 0 $candidates]
}

proc repair_hold_clocks {} {
  set changed 0
  set found {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack \
      -slack_max $::hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    lappend found [list [get_property $path endpoint] [sta::sta_to_db_inst $launch] [sta::sta_to_db_inst $capture]]
  }
  foreach entry $found {
    lassign $entry endpoint launch capture
    if {[$launch findITerm CLK] eq "NULL" || [$capture findITerm CLK] eq "NULL"} {
      continue
    }
    foreach candidate [clock_candidates $launch $capture] {
      lassign $candidate order buffer direction
      if {[endpoint_slack $endpoint min] >= $::hold_margin} {
        break
      }
      set master [next_master $buffer $direction]
      if {$master eq ""} {
        continue
      }
      set slack [endpoint_slack $endpoint min]
      set before [$buffer getMaster]
      $buffer swapMaster $master
      set trial_slack [endpoint_slack $endpoint min]
      set trial_setup [worst_slack max]
      set trial_hold [worst_slack min]
      set trial_worst [worst_offset [port_offsets $::means]]
      if {$trial_slack > $slack + 0.1 && $trial_hold >= min($::hold, $::hold_margin) - 0.05 && \
          $trial_setup >= min($::setup, $::setup_margin) && $trial_worst <= max($::worst, $::skew_target) + 0.1} {
        $buffer swapMaster $before
        swap $buffer $master
        set ::means [register_means]
        set ::worst [worst_offset [port_offsets $::means]]
        set ::setup $trial_setup
        set ::hold $trial_hold
        incr changed
        puts [format "eco: clock buffer %s to %s for hold at %s, %.1f ps" [$buffer getName] [$master getName] \
          [get_full_name $endpoint] $trial_slack]
      } else {
        $buffer swapMaster $before
      }
    }
  }
  return $changed
}

for {set pass 1} {$pass <= 4} {incr pass} {
  set setup_swaps [repair_setup]
  set hold_swaps [repair_hold]
  set setup [worst_slack max]
  set hold [worst_slack min]
  set clock_swaps [repair_hold_clocks]
  puts [format "eco: pass %d, %d swaps for setup, %d for hold, %d clock buffers for hold, setup %.1f ps, hold %.1f ps" \
    $pass $setup_swaps $hold_swaps $clock_swaps [worst_slack max] [worst_slack min]]
  if {!$setup_swaps && !$hold_swaps && !$clock_swaps} {
    break
  }
}

# what changed
set handle [open build/eco/swaps.txt w]
set count {}
dict for {name original} $swaps {
  set master [[$block findInst $name] getMaster]
  if {[$master getName] ne $original} {
    puts $handle "$name $original [$master getName]"
    dict incr count "[lindex [split $original _] end] to [lindex [split [$master getName] _] end]"
  }
}
close $handle
puts "eco: [llength [split [string trim [read [set handle [open build/eco/swaps.txt]]]] \n]] cells swapped: $count"
close $handle
puts [format "eco: worst port register offset %.1f ps" [worst_offset [port_offsets [register_means]]]]
sta::arrivals_invalid
report_stage build/eco/after.rpt

# views
write_db build/eco/bitonto_itc.odb
write_def build/eco/bitonto_itc.def
source flow/stream.tcl
stream_gds build/eco/bitonto_itc.def build/eco/bitonto_itc.gds
