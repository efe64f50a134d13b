package require json
source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set rm build/report_mask
set out $rm/eco
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/eco/bitonto_itc.odb"}]
set diff_file [expr {[info exists ::env(ECO_DIFF)] ? $::env(ECO_DIFF) : "$rm/diff.json"}]
file mkdir $out
read_db $base_db
set block [ord::get_db_block]
set db [ord::get_db]
set fh [open $diff_file]
set diff [json::json2dict [read $fh]]
close $fh
set log [open $out/eco.txt w]

proc note {text} {
  puts $::log $text
  puts "eco: $text"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# the base as it stands
set base_insts {}
set base_status {}
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set changed_nets {}

# router state of the base, before any edit
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental

# new nets
foreach name [dict get $diff new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists in the base"
  }
  odb::dbNet_create $block $name
}

# new logic cells
set new_insts {}
foreach cell [dict get $diff cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    error "eco: instance [dict get $cell name] exists in the base"
  }
  dict for {pin name} [dict get $cell pins] {
    set net [find_net $name]
    [$inst findITerm $pin] connect $net
    dict set changed_nets $name 1
  }
  lappend new_insts $inst
}

# new registers
# Synthesis gives plain flops. Each becomes the scan flop that the base uses
# for the configuration registers, with its output on QN as in synthesis.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_registers {}
foreach register [dict get $diff registers] {
  set inst [odb::dbInst_create $block $scan_master [dict get $register name]]
  if {$inst eq "NULL"} {
    error "eco: register [dict get $register name] exists in the base"
  }
  dict for {pin name} [dict get $register pins] {
    set net [find_net $name]
    [$inst findITerm $pin] connect $net
    dict set changed_nets $name 1
  }
  lappend new_insts $inst
  lappend new_registers [list $inst [dict get $register clock_like]]
}

# changed registers
# Where hold buffers stand in front of a register's D pin, the new function
# enters ahead of them, so that the register keeps its hold delay.
foreach item [dict get $diff reconnect] {
  set pin [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
  while {1} {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
        || [dict exists $changed_nets [$net getName]]} {
      break
    }
    set pin [[$driver getInst] findITerm A]
  }
  dict set changed_nets [[$pin getNet] getName] 1
  $pin disconnect
  $pin connect [find_net [dict get $item net]]
  note "reconnected [[$pin getInst] getName]/[[$pin getMTerm] getName] for [dict get $item inst]"
}

# placement targets
# Each new cell starts at the mean of its nets' centres, counting only the
# placed pins; a few rounds let chains of new cells settle between them.
proc net_center {net moving} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getSigType] ne "SIGNAL" || (![dict exists $moving $inst] && ![$inst isPlaced])} {
      continue
    }
    if {[dict exists $moving $inst]} {
      lassign [dict get $moving $inst] px py
    } else {
      lassign [center $inst] px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set moving {}
for {set round 0} {$round < 4} {incr round} {
  set next {}
  foreach inst $new_insts {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      set point [net_center $net [expr {$round == 0 ? {} : $moving}]]
      if {$point eq {}} {
        continue
      }
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
      incr count
    }
    if {$count == 0} {
      if {$round == 0} {
        continue
      }
      error "eco: [$inst getName] has no placed neighbour"
    }
    dict set next $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set moving $next
}

# free sites
# Fillers within a few microns of each target are taken out, and every base
# cell is locked, so the legalizer can only use those sites.
set margin [expr {4 * [$block getDbUnitsPerMicron]}]
set filler_pattern {^FILLER}
set buckets {}
foreach {target point} $moving {
  lassign $point tx ty
  dict lappend buckets [list [expr {int($tx / $margin)}] [expr {int($ty / $margin)}]] $point
}
set cleared {}
foreach inst [$block getInsts] {
  if {![regexp $filler_pattern [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] x y
  set bx [expr {int($x / $margin)}]
  set by [expr {int($y / $margin)}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach point [dict get $buckets $key] {
        lassign $point tx ty
        if {abs($x - $tx) < $margin && abs($y - $ty) < $margin} {
          set near 1
        }
      }
    }
  }
  if {$near} {
    lappend cleared [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
foreach entry $cleared {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
foreach inst [$block getInsts] {
  if {![dict exists $moving $inst] && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $moving $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}

# fillers back
# Each filler that was taken out goes back where no new cell now stands.
# Those under new cells are listed, and the sites that they leave free beside
# a new cell get single-site fillers of the same threshold voltage.
set taken {}
set gap_fillers 0
foreach entry $cleared {
  lassign $entry name master_name x y orient status
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set covers {}
  foreach inst $new_insts {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
      lappend covers $box
    }
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    continue
  }
  lappend taken $name
  regexp {_(L|R|SL)$} $master_name -> vt
  set single [$db findMaster FILLERxp5_ASAP7_75t_$vt]
  set step [$single getWidth]
  for {set site $x} {$site < $x2} {incr site $step} {
    set free 1
    foreach box $covers {
      if {$site < [$box xMax] && $site + $step > [$box xMin]} {
        set free 0
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $single ECO_FILLER_[incr gap_fillers]]
      $inst setOrient $orient
      $inst setLocation $site $y
      $inst setPlacementStatus $status
    }
  }
}
set fh [open $out/fillers_removed.txt w]
puts $fh [join [lsort $taken] \n]
close $fh
note "[llength $taken] fillers removed under new cells (fillers_removed.txt), $gap_fillers single-site fillers added beside them"
check_placement -verbose

# clock and scan
# Each new flop goes on a leaf of the branch that clocks the register it
# shares a clock with in synthesis, and into the chain of that leaf's flops,
# just ahead of one of them, so both of its scan links join flops of one leaf.
# The nearest leaf is taken, with at most three new flops to a leaf and to a
# chain. Chains are traced from scan_in through buffers, hold cells and
# lockup latches.
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}

proc branch_leaves {register} {
  set net [[find_inst $register] findITerm CLK]
  set net [$net getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_clock_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set gate $driver
  set leaves {}
  set queue [list [[lindex [$gate getITerms] [lsearch -exact [lmap iterm [$gate getITerms] {$iterm isOutputSignal}] 1]] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return [list $gate $leaves]
}

proc next_scan_pin {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|DLL)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_of {}
set head_of {}
set chain_length {}
set chain 0
while {1} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  set pins [next_scan_pin [$port getNet]]
  set length 0
  while {[llength $pins] == 1} {
    set flop [[lindex $pins 0] getInst]
    if {[dict exists $chain_of $flop]} {
      error "eco: chain $chain loops at [$flop getName]"
    }
    dict set chain_of $flop $chain
    if {$length == 0} {
      dict set head_of $flop 1
    }
    incr length
    set pins [next_scan_pin [[$flop findITerm QN] getNet]]
  }
  if {[llength $pins] > 1} {
    error "eco: chain $chain forks after [$flop getName]"
  }
  dict set chain_length $chain $length
  incr chain
}
note "chains before: [dict values $chain_length]"

set leaf_use {}
set chain_use {}
set taken_next {}
foreach entry $new_registers {
  lassign $entry inst like
  lassign [branch_leaves $like] gate leaves
  lassign [center $inst] x y
  set ranked {}
  foreach leaf $leaves {
    if {[dict exists $leaf_use $leaf] && [dict get $leaf_use $leaf] >= 3} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      set flop [$iterm getInst]
      if {![dict exists $chain_of $flop] || [dict exists $head_of $flop] || [dict exists $taken_next $flop]} {
        continue
      }
      set chain [dict get $chain_of $flop]
      if {[dict exists $chain_use $chain] && [dict get $chain_use $chain] >= 3} {
        continue
      }
      lassign [center $flop] fx fy
      lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] [$flop getName] $flop $leaf]
    }
  }
  if {![llength $ranked]} {
    error "eco: no leaf and chain under [$gate getName] for [$inst getName]"
  }
  lassign [lindex [lsort -integer -index 0 [lsort -index 1 $ranked]] 0] distance name next leaf
  set chain [dict get $chain_of $next]
  dict incr leaf_use $leaf
  dict incr chain_use $chain
  dict incr chain_length $chain
  dict set taken_next $next 1

  [$inst findITerm CLK] connect $leaf
  set scan_in [[$next findITerm SI] getNet]
  set scan_enable [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect $scan_enable
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $leaf $scan_in $scan_enable] {
    dict set changed_nets [$net getName] 1
  }
  note "[$inst getName] on leaf [$leaf getName], in chain $chain ahead of [$next getName]"
}
note "chains after: [dict values $chain_length]"

# supplies
global_connect
check_supplies

# routing
# Only nets whose pins changed lose their wires. The global router routes
# them again, and the detailed router keeps every other wire as it is.
set rerouted 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "[llength $new_insts] cells added, [llength $taken] fillers removed, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# timing after global routing
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source constraints/flow.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/global.rpt
report_worst_slack -min -digits 1 >> $out/global.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/global.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/global.rpt
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -path_delay min_max -format end >> $out/global.rpt
    }
  }
}
write_db $out/global.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
  close $log
  exit
}

# The router reads guides only for the nets that it routes. With the base's
# guides of every net kept, its guide set-up on this database grew past
# 37 GB and was stopped by the kernel, while with these alone it stays near
# 6 GB, and the other nets keep their wires as they are.
set dropped_guides 0
foreach net [$block getNets] {
  if {[dict exists $changed_nets [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr dropped_guides
  }
}
note "guides of $dropped_guides segments of unchanged nets dropped"

detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
note "$violations violations left after detailed routing"
if {$violations} {
  error "eco: $violations routing violations"
}
global_connect
check_supplies

write_db $out/bitonto_itc.odb
write_def $out/bitonto_itc.def
write_verilog $out/bitonto_itc.v
source flow/stream.tcl
stream_gds $out/bitonto_itc.def $out/bitonto_itc.gds
close $log
