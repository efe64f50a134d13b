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
read_db $eco_database
file mkdir build/eco
dict for {corner process} $timing_corners {
  read_spef -corner $corner $signoff_run/parasitics/$process.spef
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# port budgets
# Sign-off times each corner in a session of its own and counts the port
# budgets from the register nearest that corner's mean clock arrival. This
# session holds every corner, and OpenSTA keeps one reference pin for the
# maximum and minimum delays of a port: the one set last. Run r24's view, with
# the minimum delays set from the FF register after the maximum delays from
# the SS one, timed setup at SS from the FF register, 14.1 ps earlier than
# sign-off's, and read the scan_in[10] path at +8.5 ps where sign-off read
# -5.6. The budgets are therefore counted from the one register whose SS and
# FF arrivals lie nearest those of sign-off's two registers.
proc nearest_register {pins means name corner} {
  set ranked {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      lappend ranked [list [expr {abs([dict get $corners $corner] - [dict get $means $corner])}] [sta::get_full_name $pin] $pin]
    }
  }
  if {![llength $ranked]} {
    error "eco: no register of $name at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name registers means
  set pins {}
  dict for {pin corners} $registers {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name slow] && [dict exists $rising $name fast]} {
      dict set pins $pin [dict get $rising $name]
    }
  }
  set slow_pin [nearest_register $pins $means $name slow]
  set fast_pin [nearest_register $pins $means $name fast]
  set slow_time [dict get $pins $slow_pin slow]
  set fast_time [dict get $pins $fast_pin fast]
  set ranked {}
  dict for {pin corners} $pins {
    set error [expr {max(abs([dict get $corners slow] - $slow_time), abs([dict get $corners fast] - $fast_time))}]
    lappend ranked [list $error [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] error label pin
  puts [format "eco: port budgets from %s, within %.2f ps of %s at SS and %s at FF" \
    $label [ps $error] [sta::get_full_name $slow_pin] [sta::get_full_name $fast_pin]]
  return [list -clock $name -reference_pin $pin]
}

set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
if {[regsub -all {\[at_mean_arrival (\w+)\]} $text {[port_reference \1]} text] != 1} {
  error "eco: func.sdc must take its port budgets from one at_mean_arrival"
}
set ::clock_tree_built 1
eval $text
set_propagated_clock [all_clocks]

# scan hops
# func holds scan_en low and leaves the scan hops to shift mode, whose hold
# check is on the same edge and whose setup has a 10 ns period. The enable is
# freed here so that hold repair sees the hops, and their setup, which the
# 943 ps clock would time 26 ps short of sign-off, is left out. Paths from
# the scan_in ports keep their setup, because sign-off times them in func
# against the port budget, and their hold buffers take most of it (run r24:
# -5.6 ps at SS on scan_in[10] after the clock swaps).
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
  }
}
set_false_path -setup -from [all_registers -clock_pins] -to $scan_inputs

proc report_stage {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $file
  report_checks -path_delay min -group_path_count 10 -format summary >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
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

set skew_limit [expr {0.05 * $clk_period}]
set skew_target [expr {$skew_limit - 4.0}]

# endpoints below a margin, each with the cells of its worst path
# A swap frees the paths found before it, so the list is read at once.
proc failing {delay margin {from {}}} {
  set found {}
  set start [expr {[llength $from] ? [list -from $from] : {}}]
  foreach path [find_timing_paths {*}$start -path_delay $delay -sort_by_slack \
      -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend found [list [get_property $path endpoint] [path_insts $path]]
  }
  return $found
}

# setup
# Each cell on a failing path is made one flavour faster while that raises
# the endpoint's slack and leaves the cell's own outputs at least the hold
# margin at both corners, or no worse where they were below it.
proc repair_setup {margin {from {}}} {
  set changed 0
  foreach entry [failing max $margin $from] {
    lassign $entry endpoint insts
    foreach inst $insts {
      if {[endpoint_slack $endpoint max] >= $margin} {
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
