# ECO on the final database, first step: repairs on sign-off's parasitics
# and the first route of the changed nets. flow/eco_round.tcl then checks
# and, where needed, routes again; flow/eco_finish.tcl fills and writes the
# views.
set eco_db build/final/bitonto_itc.odb
source flow/eco_session.tcl
source flow/eco_route.tcl
foreach stale [glob -nocomplain build/eco/round_* build/eco/rerouted_* build/eco/boxes_* build/eco/markers_* build/eco/baseline_*] {
  file delete $stale
}

# sign-off's parasitics of the final database
set signoff_run build/signoff_pre
read_spef -corner slow $signoff_run/parasitics/SS.spef
read_spef -corner fast $signoff_run/parasitics/FF.spef
report_stage build/eco/before.rpt

# cells as routed
remove_fillers
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

# the global route from here on is incremental: every net that the edits
# below change is routed again at its end
global_route -start_incremental

# registers on clock trunk nets
# The tree stage hangs a port register on the tree pin whose arrival lies
# nearest the mean. Where that pin is on a net that also drives clock
# buffers, the repairs after the tree may buffer the net as a long wire, and
# the register then sees the trunk's slew. Each such register moves to the
# leaf net whose driver lies nearest to it.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_drivers $inst
  }
}
set trunk_registers 0
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  if {!$buffers} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x0 y0
    set best ""
    foreach driver $leaf_drivers {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    dict set routed [[$iterm getInst] getName] moved
    dict set trunk_nets [$net getName] $net
    puts "eco: [[$iterm getInst] getName] moved from trunk net [$net getName] to leaf net [$leaf getName]"
    incr trunk_registers
  }
}
puts "eco: $trunk_registers registers moved from trunk nets to leaf nets"

# port registers late on long clock nets
# Sign-off holds each register on a port path within 5% of the period
# (47.15 ps) of the mean register clock arrival. In run r10, 11 of 612 port
# registers were up to 64 ps late at every corner: ten at the lane 0 and 1
# buffers' check flops, the ingress configuration flops and the seed-store
# banks on clknet_leaf_13_clk_regs, and lane 0's check flop on
# clknet_leaf_20_clk_regs. Both leaf buffers hang at the far end of a net of
# 115 um (net8974, after the long-wire buffer wire8991) and 145 um
# (clknet_5_14_0_clk_regs): at SS the leaf buffer's input slewed 116 ps and
# the buffer took 48 ps. On each net that feeds a leaf buffer holding a port
# register more than 40 ps late (against the mean of this session's arrivals
# at SS on sign-off's parasitics, which put run r10's worst 4 ps above
# sign-off's own figure, and the next port register at 29 ps), every leaf
# buffer more than 60 um from the net's driver is moved behind a
# new repeater placed halfway; where three or more such registers share a
# leaf, they get a leaf buffer of their own at their centroid, fed from the
# repeater. Repeaters and port leaf buffers are BUFx16f in SLVT.
proc clock_arrival {pin} {
  return [get_property [sta::find_pin $pin] arrival_max_rise]
}
set port_cells {}
foreach path [find_timing_paths -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
}
set register_mean [expr {$total / $count}]
puts [format "eco: mean register clock arrival %.1f ps at SS over %d registers" $register_mean $count]
set late {}
foreach name [dict keys $port_cells] {
  set inst [sta::sta_to_db_inst [get_cells [string map {[ \\[ ] \\]} $name]]]
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set arrival [clock_arrival [$inst getName]/CLK]
  if {$arrival ne "" && $arrival - $register_mean > 40.0} {
    set leaf [[$pin getNet] getName]
    dict lappend late $leaf $inst
    puts [format "eco: port register %s %.1f ps after the mean, on %s" [$inst getName] [expr {$arrival - $register_mean}] $leaf]
  }
}
proc place_new {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}
set repeater_count 0
set port_leaf_count 0
set clock_nets {}
dict for {leaf_name registers} $late {
  set leaf [$block findNet $leaf_name]
  set leaf_driver [driver_of $leaf]
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    puts "eco: $leaf_name has no buffer driver; its late port registers stay"
    continue
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set feed_driver [driver_of $feed]
  if {$feed_driver eq ""} {
    puts "eco: [$feed getName] has no driver; the registers on $leaf_name stay"
    continue
  }
  lassign [$feed_driver getLocation] dx dy
  # a repeater per feeding net, shared by its far leaf buffers
  set repeater_net ""
  if {[dict exists $clock_nets repeater_of_[$feed getName]]} {
    set repeater_net [dict get $clock_nets repeater_of_[$feed getName]]
  } else {
    set far {}
    foreach pin [$feed getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > 60000} {
        lappend far $pin
      }
    }
    if {[llength $far]} {
      set sx 0.0
      set sy 0.0
      foreach pin $far {
        lassign [[$pin getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $far]}]
      set cy [expr {$sy / [llength $far]}]
      set repeater [place_new BUFx16f_ASAP7_75t_SL eco_clock_repeater_$repeater_count \
        [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
      incr repeater_count
      [$repeater findITerm A] connect $feed
      set repeater_net [[$repeater findITerm Y] getNet]
      foreach pin $far {
        $pin disconnect
        $pin connect $repeater_net
      }
      dict set clock_nets repeater_of_[$feed getName] $repeater_net
      puts "eco: [$repeater getName] on [$feed getName] feeds [llength $far] leaf buffers more than 60 um from [$feed_driver getName]"
    }
  }
  # a leaf buffer of their own for three or more late registers
  if {[llength $registers] >= 3} {
    set source [expr {$repeater_net ne "" ? $repeater_net : $feed}]
    set sx 0.0
    set sy 0.0
    foreach inst $registers {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set buffer [place_new BUFx16f_ASAP7_75t_SL eco_port_leaf_$port_leaf_count \
      [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]]
    incr port_leaf_count
    [$buffer findITerm A] connect $source
    foreach inst $registers {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect [[$buffer findITerm Y] getNet]
    }
    dict set clock_nets $leaf_name $leaf
    puts "eco: [$buffer getName] from [$source getName] clocks [llength $registers] port registers that were on $leaf_name"
  }
}
puts "eco: $repeater_count clock repeaters and $port_leaf_count port leaf buffers added"
foreach key [dict keys $clock_nets] {
  set net [dict get $clock_nets $key]
  dict set trunk_nets [$net getName] $net
}

# repair
# pin swaps, cloning and buffer removal would change the loads of nets that
# keep their wires, so only new and resized cells carry the change.
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# hold misses that sign-off reports and this session does not see
# Sign-off takes each port budget from the register nearest the mean clock
# arrival at each corner on its own, while this session loads both corners
# with one SDC, so a port path can meet hold here and miss it at sign-off.
# Every endpoint pin of a violated path in sign-off's TT and FF hold reports
# gets one more BUFx2 in front of it.
set hold_pins {}
set hold_reports [glob -nocomplain $signoff_run/timing/*/FF/hold.rpt $signoff_run/timing/*/TT/hold.rpt]
if {[llength $hold_reports] == 0} {
  error "eco: no hold report of a sign-off run under $signoff_run/timing"
}
foreach report $hold_reports {
  set lines [split [read [set handle [open $report]]] "\n"]
  close $handle
  set last_pin ""
  set endpoint ""
  foreach line $lines {
    if {[regexp {^\s+\S+\s+\S+\s+\S+\s+[v^]\s+(\S+/\S+)\s+\(} $line -> pin]} {
      set last_pin $pin
    } elseif {[regexp {data arrival time} $line] && $endpoint eq ""} {
      set endpoint $last_pin
    } elseif {[regexp {slack \(VIOLATED\)} $line]} {
      if {$endpoint eq ""} {
        error "eco: a violated path in $report has no endpoint pin that this script can read"
      }
      if {[lsearch -exact $hold_pins $endpoint] < 0} {
        lappend hold_pins $endpoint
      }
      set endpoint ""
    } elseif {[regexp {slack \(MET\)} $line]} {
      set endpoint ""
    }
  }
}
set count 0
foreach name $hold_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco: sign-off's hold endpoint $name is not one pin of this database"
  }
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}
puts "eco: $count delay buffers at sign-off hold misses: $hold_pins"

# the late port registers after the repairs, on estimated wires for the
# nets that changed
dict for {leaf_name registers} $late {
  foreach inst $registers {
    puts [format "eco: port register %s %.1f ps after the mean after the repairs" [$inst getName] \
      [expr {[clock_arrival [$inst getName]/CLK] - $register_mean}]]
  }
}

# only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net on a changed cell, and of each trunk net that lost a
# register, are routed again
set nets $trunk_nets
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file build/eco/congestion.rpt
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets rerouted"

# first route of the changed nets
route_held $nets build/eco/drc_1.rpt
write_db build/eco/round_1.odb
write_rerouted $nets build/eco/rerouted_1.txt
write_boxes $nets build/eco/boxes_1.txt
