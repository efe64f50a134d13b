source flow/setup.tcl

read_db build/place/placed.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

# the platform's clock wire is 51 ohm/um, far above the M5 the tree runs on
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]

set block [ord::get_db_block]
file mkdir build/cts

# SRAM clock pins off the tree
# the tree builder would put the macros on a tree of their own, clocked far
# ahead of the registers, so they are hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# clock tree
# The tree builder moves branch buffers that fall on a macro to the macro's
# edge, and the buffers of the west channel between the seed stores and the
# lane buffers then drove their leaves from the south band, over nets of 100
# to 150 um. Those leaves came out 60 ps after the mean register arrival
# (run r12, routed), and port registers there broke the port skew limit.
# Without that move the buffers are legalized next to the macro instead, and
# with a buffer every 60 um the worst leaf of the channel was 44 ps after the
# mean at this stage's estimate, against 69 ps before.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -distance_between_buffers 60

# leaf buffers sized to their loads
# The tree builder gives all of its leaves a BUFx12. Each leaf takes the
# smallest buffer that keeps the mean arrival at its registers within 2 ps of
# the BUFx12's, at SS and at FF, with an output slew no worse than the worst
# leaf slew of the BUFx12 tree, so the skew that the tree built is kept.
# Leaves of port registers keep their BUFx12.
# Each size is tried on all leaves at once, with the wires estimated again in
# full, because the estimate that follows a single swapMaster moved other
# trees by 5 ps and did not return when the swap was undone. A smaller leaf
# also loads its parent net less, so the leaves that the final mix puts
# outside the window are tried again at every size, twice.
proc add_port_registers {paths side} {
  foreach path $paths {
    set cell [get_cells -quiet -of_objects [get_property $path $side]]
    if {$cell ne ""} {
      dict set ::port_registers [sta::sta_to_db_inst $cell] 1
    }
  }
}

proc find_port_registers {} {
  set ::port_registers {}
  add_port_registers [find_timing_paths -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1] endpoint
  add_port_registers [find_timing_paths -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1] startpoint
}

proc leaf_state {inst} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set load [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      set slow [expr {$slow + [get_property $load arrival_max_rise]}]
      set fast [expr {$fast + [get_property $load arrival_min_rise]}]
      incr count
    }
  }
  set slew [get_property [sta::find_pin [$inst getName]/Y] slew_max]
  return [list [expr {$slow / $count}] [expr {$fast / $count}] $slew]
}

proc leaf_miss {state first} {
  return [expr {max(abs([lindex $state 0] - [lindex $first 0]), abs([lindex $state 1] - [lindex $first 1]))}]
}

# state of each leaf with the given leaves at one size
proc try_size {leaves size} {
  foreach inst $leaves {
    $inst swapMaster $size
  }
  estimate_parasitics -placement
  set states {}
  foreach inst $leaves {
    dict set states $inst [leaf_state $inst]
  }
  return $states
}

proc size_leaf_buffers {window} {
  set block [ord::get_db_block]
  find_port_registers
  set kept {}
  foreach inst [dict keys $::port_registers] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getFirstOutput] ne "NULL"} {
      dict set kept [[[[$pin getNet] getFirstOutput] getInst] getName] 1
    }
  }
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name] && [[$inst getMaster] getName] eq $::clock_buffer && ![dict exists $kept $name]} {
      lappend names $name
    }
  }
  set leaves {}
  foreach name [lsort $names] {
    lappend leaves [$block findInst $name]
  }
  set original [[ord::get_db] findMaster $::clock_buffer]
  set sizes {}
  foreach drive {4f 5 6f 8 10} {
    lappend sizes [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_L]
  }

  set first [try_size $leaves $original]
  set worst_slew 0.0
  dict for {inst state} $first {
    set worst_slew [expr {max($worst_slew, [lindex $state 2])}]
  }
  set choice {}
  foreach size [lreverse $sizes] {
    dict for {inst state} [try_size $leaves $size] {
      if {[leaf_miss $state [dict get $first $inst]] <= $window && [lindex $state 2] <= $worst_slew} {
        dict set choice $inst $size
      }
    }
  }
  foreach inst $leaves {
    $inst swapMaster [expr {[dict exists $choice $inst] ? [dict get $choice $inst] : $original}]
  }
  estimate_parasitics -placement

  for {set round 1} {$round <= 2} {incr round} {
    set outside {}
    foreach inst $leaves {
      if {[leaf_miss [leaf_state $inst] [dict get $first $inst]] > $window} {
        lappend outside $inst
      }
    }
    if {![llength $outside]} {
      break
    }
    set best {}
    foreach size [concat $sizes [list $original]] {
      dict for {inst state} [try_size $outside $size] {
        set miss [leaf_miss $state [dict get $first $inst]]
        if {[lindex $state 2] <= $worst_slew && (![dict exists $best $inst] || $miss < [lindex [dict get $best $inst] 0])} {
          dict set best $inst [list $miss $size]
        }
      }
    }
    # Once other leaves have changed size, a leaf can find every size over the first tree's worst slew,
    # and it then goes back to the first tree's size, which the window is measured from.
    set restored {}
    foreach inst $outside {
      if {[dict exists $best $inst]} {
        $inst swapMaster [lindex [dict get $best $inst] 1]
      } else {
        $inst swapMaster $original
        lappend restored [$inst getName]
      }
    }
    estimate_parasitics -placement
    puts "cts: leaf sizing round $round, [llength $outside] leaves outside the window tried again,\
      [llength $restored] over the slew bound at every size and restored: $restored"
  }

  set resized {}
  set worst 0.0
  foreach inst $leaves {
    dict incr resized [[$inst getMaster] getName]
    set worst [expr {max($worst, [leaf_miss [leaf_state $inst] [dict get $first $inst]])}]
  }
  puts "cts: [llength $leaves] leaf buffers sized, [dict size $kept] kept for port registers,\
    furthest [format %.1f $worst] ps from its first arrival, worst leaf slew [format %.1f $worst_slew] ps: $resized"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_leaf_buffers 2.0

# tree buffers on the strap pairs
# A BUFx12 of the tree draws three to ten times the current of a register, and
# the M2 rails carry it to the nearest M5 strap pair, up to 5.4 um away. Three
# leaf buffers halfway between two pairs made the worst VSS drop of run r20
# (9.3 mV, against 6.3 and 7.5 mV at the pairs on either side). Each tree
# buffer is therefore put over the nearest pair in its own row before
# legalization.
proc strap_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend pairs [list [$box xMin] [$box yMin] [$box yMax]]
      }
    }
  }
  return $pairs
}

proc align_tree_buffers {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set x0 [[$block getCoreArea] xMin]
  set pairs [strap_pairs]
  set gap [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach pair $pairs {
      lassign $pair edge low high
      if {$y < $low || $y > $high} {
        continue
      }
      # the VSS strap of each pair lies 72 nm left of the VDD strap
      set centre [expr {$edge - $gap / 2}]
      if {![llength $best] || abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
    if {![llength $best]} {
      continue
    }
    set left [expr {$best - [$box getDX] / 2}]
    set left [expr {$x0 + round(double($left - $x0) / $step) * $step}]
    $inst setLocation $left [$box yMin]
    incr moved
  }
  puts "cts: $moved tree buffers put over their strap pairs"
}
align_tree_buffers
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register leaves
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell ni $::macro_masters && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set registers [register_clock_pins]

# ungated tree nets
# only nets between the root and the first clock gate or register are taps,
# so no SRAM clock is ever stopped by a gate.
set tree_nets {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend tree_nets $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set front $next
}

# tree pins
proc drives_clock_buffer {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tap_points {{leaves_only 0}} {
  set points {}
  foreach net $::tree_nets {
    if {$leaves_only && [drives_clock_buffer $net]} {
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![string match sram_* [$inst getName]]} {
        set name [$inst getName]/[[$pin getMTerm] getName]
        lassign [$inst getLocation] x y
        lappend points [list [get_property [sta::find_pin $name] arrival_max_rise] $x $y $net]
      }
    }
  }
  return $points
}

proc nearest_tap {points x0 y0 reach goal stage} {
  set best {}
  foreach point $points {
    lassign $point arrival x y net
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $reach} {
      continue
    }
    set stages [expr {int(ceil($distance / 40000.0))}]
    set cost [expr {abs($arrival + $stage * $stages - $goal) + $distance / 100000.0}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $arrival $x $y $net $stages]
    }
  }
  return [lrange $best 1 end]
}

proc clock_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::clock_buffer] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  # the net may not share the instance's name, since a Verilog netlist would
  # then declare one name twice
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# port registers
# port budgets count from the mean register arrival, so an ungated register
# at a port more than 25 ps off the mean moves to the tree pin within 40 um
# whose arrival lies nearest the mean. Only leaf nets qualify, because a
# register on a trunk net sees the trunk's slew once repair buffers the net as
# a long wire (run r08: 163.8 ps at TT). Each path search frees the paths of
# the one before, so every list is read at once.
find_port_registers
set leaf_arrival [mean_arrival $registers arrival_max_rise]
set points [tap_points 1]
foreach inst [dict keys $port_registers] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [lsearch -exact $tree_nets [$pin getNet]] < 0} {
    continue
  }
  if {abs([get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise] - $leaf_arrival) > 25.0} {
    lassign [$inst getLocation] x y
    set tap [lindex [nearest_tap $points $x $y 40000 $leaf_arrival 0.0] 3]
    if {$tap eq ""} {
      puts "cts: [$inst getName] stays, no leaf net within 40 um"
      continue
    }
    $pin disconnect
    $pin connect $tap
    puts "cts: [$inst getName] moved to [$tap getName]"
  }
}

# registers on trunk nets
# The tree builder can hang a register on a net that also drives tree
# buffers. Routed, that net is a long trunk wire, and the register saw 118 ps
# of clock slew at TT, 90 um from its driver (run r24). Each such register
# moves to the leaf net within 40 um whose arrival lies nearest the mean.
foreach net $tree_nets {
  if {![drives_clock_buffer $net]} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK" || [string match ICG* $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    set tap [lindex [nearest_tap $points $x $y 40000 $leaf_arrival 0.0] 3]
    if {$tap eq ""} {
      error "cts: [$inst getName] is on trunk net [$net getName] with no leaf net within 40 um"
    }
    $pin disconnect
    $pin connect $tap
    puts "cts: [$inst getName] moved from trunk net [$net getName] to [$tap getName]"
  }
}
detailed_placement
estimate_parasitics -placement

# SRAM clock lead
# each macro gets its own buffer beside its clock pin, reached from the
# register tree by a chain of repeaters at most 40 um apart, because the
# 25 fF clock pins on long M5 wires gave slews of 400 ps. The tap is the tree
# pin whose arrival, plus 35 ps a stage, puts the macro pin 50 ps ahead of the
# mean register leaf at SS. Once the wires are estimated, the first repeater
# of a chain more than 3 ps off moves to the tree pin within 60 um that suits
# the delay measured through its chain, for up to three rounds. The buffer at
# each macro is then sized, twice, for the last few picoseconds, with the
# wires of its two nets estimated again at every size.
set lead_target 50.0
set stage_delay 35.0
set leaf_arrival [mean_arrival $registers arrival_max_rise]
set points [tap_points]
set chains {}
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2 + $side * 3 * $dbu}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set name sram_clk_[string map {/ _ . _ \\ {} [ {} ] {}} [$macro getName]]

  set goal [expr {$leaf_arrival - $lead_target - $stage_delay}]
  lassign [nearest_tap $points $x1 $y1 1e9 $goal $stage_delay] arrival x0 y0 tap stages
  set driver [clock_buffer $name $x1 $y1]
  $pin connect [[$driver findITerm Y] getNet]
  for {set k $stages} {$k >= 1} {incr k -1} {
    set fraction [expr {double($k - 1) / $stages}]
    set stage [clock_buffer ${name}_$k [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    [$driver findITerm A] connect [[$stage findITerm Y] getNet]
    set driver $stage
  }
  [$driver findITerm A] connect $tap
  dict set chains [$macro getName] $driver
}
detailed_placement
estimate_parasitics -placement

# first repeaters on estimated wires
for {set round 1} {$round <= 3} {incr round} {
  set leaf_arrival [mean_arrival $registers arrival_max_rise]
  set points [tap_points]
  set moved 0
  dict for {macro first} $chains {
    set arrival [get_property [sta::find_pin $macro/clk] arrival_max_rise]
    if {abs($leaf_arrival - $arrival - $lead_target) > 3.0} {
      set delay [expr {$arrival - [get_property [sta::find_pin [$first getName]/A] arrival_max_rise]}]
      lassign [$first getLocation] x y
      set tap [lindex [nearest_tap $points $x $y 60000 [expr {$leaf_arrival - $lead_target - $delay}] 0.0] 3]
      [$first findITerm A] disconnect
      [$first findITerm A] connect $tap
      incr moved
    }
  }
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}

# buffers at the macros
set sizes {}
foreach drive {4 5 6f 8 10 12 12f 16f} {
  foreach vt {L SL} {
    lappend sizes [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_$vt]
  }
}
for {set round 1} {$round <= 2} {incr round} {
  set leaf_arrival [mean_arrival $registers arrival_max_rise]
  foreach pin $sram_pins {
    set macro [[$pin getInst] getName]
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set best {}
    set nets [list [[$buffer findITerm A] getNet] [$pin getNet]]
    foreach size $sizes {
      $buffer swapMaster $size
      foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
      set miss [expr {abs($leaf_arrival - [get_property [sta::find_pin $macro/clk] arrival_max_rise] - $lead_target)}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $size]
      }
    }
    $buffer swapMaster [lindex $best 1]
    foreach net $nets {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# lead as built
proc report_sram_lead {registers file} {
  set out [open $file w]
  set slow_mean [mean_arrival $registers arrival_max_rise]
  set fast_mean [mean_arrival $registers arrival_min_rise]
  puts $out [format "mean register leaf: %.1f ps at SS, %.1f ps at FF" $slow_mean $fast_mean]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [sta::find_pin [$inst getName]/clk]
      puts $out [format "%-45s lead %5.1f ps at SS, %5.1f ps at FF" [$inst getName] \
        [expr {$slow_mean - [get_property $pin arrival_max_rise]}] \
        [expr {$fast_mean - [get_property $pin arrival_min_rise]}]]
    }
  }
  close $out
}
report_sram_lead $registers build/cts/sram_lead.rpt

write_db build/cts/tree.odb

# scan chains by clock leaf
source flow/scan_order.tcl
order_scan_chains 16
estimate_parasitics -placement

# constraints on the built tree
# the port delays are taken again from the mean register arrival, which only
# exists once the tree does.
set ::clock_tree_built 1
source constraints/flow.sdc
estimate_parasitics -placement

proc report_stage {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $file
  report_clock_skew >> $file
  report_clock_latency >> $file
}
report_stage build/cts/before_repair.rpt

# repair at both corners
# The margins are the gaps measured on run r20's final netlist between this
# stage's placement estimate and sign-off's parasitics, each on top of what
# sign-off must keep (+9.0 ps setup, +3.0 ps hold). Near sign-off's worst
# endpoints the estimate read setup at SS 10.1 ps higher and hold at FF
# 5.2 ps higher (medians, probes/stage_gap).
# The SRAM inputs are repaired against a hold uncertainty of 20 ps, because
# here their gap was 9.9 ps (median of 122, 16.8 ps at the 95th percentile)
# against -5.4 and +0.1 ps at register data and scan inputs (run r21).
repair_timing -setup -setup_margin 19 -repair_tns 100 -verbose
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 20 $sram_clock_pins
repair_timing -hold -hold_margin 8 -verbose
unset_clock_uncertainty -hold $sram_clock_pins

# no optimize_mirroring
# It takes nets of equal wire length in an order that follows their memory
# addresses, so two runs of this stage flipped up to 9 cells differently, on
# 8 threads and on one, and two builds of one commit parted at global route
# (run r15). The place stage leaves it out as well.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage build/cts/cts.rpt
report_sram_lead $registers build/cts/sram_lead.rpt

global_connect
check_supplies
write_db build/cts/cts.odb
