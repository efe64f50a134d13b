# setup and hold repair of the ECO stage
# This session reads the database of the clock swaps (flow/eco_clock.tcl), so
# that the port budgets count from the register that sign-off takes on the
# swapped tree, with the margins measured there on the final database.
set eco_database build/eco/clock.odb
source flow/eco_view.tcl
source build/eco/margins.tcl
puts [format "eco: margins setup %.2f ps, hold %.2f ps" $setup_margin $hold_margin]
set handle [open build/eco/clock_swaps.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] == 2} {
    dict set swaps {*}$line
  } elseif {$line ne ""} {
    error "eco: unparsed line in clock_swaps.txt: $line"
  }
}
close $handle
report_stage build/eco/clock.rpt

set means [register_means]
set worst [worst_offset [port_offsets $means]]
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: after the clock swaps, setup %.1f ps, hold %.1f ps, worst port register offset %.1f ps" $setup $hold $worst]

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
  set setup_swaps [repair_setup $setup_margin]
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
