# Routing of the ECO's changed nets and the router's check around them,
# shared by the ECO's steps (flow/eco.tcl, flow/eco_round.tcl).

# detailed route of the changed nets alone
# A plain detailed_route works tile by tile over the whole die in its first
# three iterations and loads and checks every wire in each tile, so after an
# ECO it costs about as much as the main route (run r09). Every net that
# keeps its wire is therefore held for the route: it is made special, which
# the router neither routes nor reads a wire of, its metal is copied as
# special wiring, which the router takes as fixed, and its guides are set
# aside. Its wire is detached meanwhile, because the router's write-back
# removed the wires of special nets. Wires, flags and guides are restored
# after routing.
proc route_held {nets log} {
  set block [ord::get_db_block]
  if {![dict size $nets]} {
    return 0
  }
  set held {}
  set held_guides {}
  set copies 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    # copies are cut exactly to the wire's shapes, since a special box
    # without a shape type is extended by half its width at both ends.
    set copy [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $copy $via {*}[$shape getViaXY] COREWIRE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $copy [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
        }
        incr copies
      }
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    $wire detach
    lappend held [list $net $wire]
  }
  puts "eco: [llength $held] nets held as $copies fixed shapes"

  # The router is stepped through the stock schedule's first iteration,
  # one pass over the die that routes every net without a wire, and then
  # its repair iterations, which work only around violations. The stock
  # schedule would pass over the whole die twice more.
  # The access points in the database are removed first: with them in, the
  # router crashed writing its own back on a test block.
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      $pin clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set start [clock seconds]
  detailed_route -output_drc $log -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 1 1
  foreach {offset drc marker fixed} {
    0 8 32 16  -1 8 32 16  -2 8 32 16  -3 8 32 16  -4 8 32 16  -5 8 32 16  -6 8 32 16
    0 16 32 24  -1 16 32 24  -2 16 32 24  -3 16 32 24  -4 16 32 24  -5 16 32 32  -6 16 32 32
    0 32 32 32  -1 32 32 32  -2 32 32 80  -3 32 32 80  -4 32 32 80  -6 32 32 80
    0 64 64 80  -1 64 64 80  -2 64 64 80  -3 64 64 80  -5 64 64 400  -6 64 64 400
  } {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr 7 $offset 8 $drc $marker $fixed 0.95 0 0
  }
  drt::step_end
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route of [dict size $nets] nets took [expr {[clock seconds] - $start}] s"
  puts "eco: $violations violations left after detailed routing"

  foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco: the router wrote a wire on held net [$net getName]"
    }
    $wire attach $net
  }
  foreach entry $held_guides {
    lassign $entry net layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  return $violations
}

# check boxes around the rerouted nets
# The router reads a held net's metal as fixed shapes and does not judge every
# rule between a new wire and a fixed shape: run r10's ECO route reported 1
# violation, while its database, with every net routed again as a plain net,
# had 9 markers at sign-off, each between a rerouted and a held net (corner
# spacing on M2, M4 and M5, end-of-line keep-out on M4, one M2 short). After
# each route the router's own checker therefore runs over the 20 um tiles of
# the die that a guide of a rerouted net, grown by 2 um, touches, with up to
# three neighbouring tiles of a row in one box. A box around all the guides of
# each net is not used: the clock nets span most of the die, and one merged
# box over 64% of it took the checker past 49 GB (run r12).
proc write_boxes {nets file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grow [expr {2 * $units}]
  set tile [expr {20 * $units}]
  set die [$block getDieArea]
  set columns [expr {([$die xMax] - [$die xMin] + $tile - 1) / $tile}]
  set rows [expr {([$die yMax] - [$die yMin] + $tile - 1) / $tile}]
  set tiles {}
  dict for {name net} $nets {
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "eco: rerouted net $name has no guide to place its check box"
    }
    foreach guide $guides {
      set box [$guide getBox]
      set i0 [expr {max(0, ([$box xMin] - $grow - [$die xMin]) / $tile)}]
      set i1 [expr {min($columns - 1, ([$box xMax] + $grow - [$die xMin]) / $tile)}]
      set j0 [expr {max(0, ([$box yMin] - $grow - [$die yMin]) / $tile)}]
      set j1 [expr {min($rows - 1, ([$box yMax] + $grow - [$die yMin]) / $tile)}]
      for {set j $j0} {$j <= $j1} {incr j} {
        for {set i $i0} {$i <= $i1} {incr i} {
          dict set tiles [list $j $i] 1
        }
      }
    }
  }

  # runs of up to three tiles along each row
  set boxes {}
  set run {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]] {
    lassign $key j i
    if {[llength $run] && [lindex $run 0] == $j && [lindex $run 2] == $i - 1 && $i - [lindex $run 1] < 3} {
      lset run 2 $i
      continue
    }
    if {[llength $run]} {
      lappend boxes $run
    }
    set run [list $j $i $i]
  }
  if {[llength $run]} {
    lappend boxes $run
  }
  set handle [open $file w]
  foreach box $boxes {
    lassign $box j i0 i1
    puts $handle [list [expr {[$die xMin] + $i0 * $tile}] [expr {[$die yMin] + $j * $tile}] \
      [expr {min([$die xMax], [$die xMin] + ($i1 + 1) * $tile)}] \
      [expr {min([$die yMax], [$die yMin] + ($j + 1) * $tile)}]]
  }
  close $handle
  puts "eco: [llength $boxes] check boxes over [dict size $tiles] tiles of 20 um around [dict size $nets] rerouted nets"
}

# The check runs on the database of the round (flow/eco_check.tcl) and, in
# the same boxes, on the final database before the ECO: with the flow's guides
# and grid, the router's checker reports some markers there that sign-off
# does not (8 in three boxes of run r10's final database, which passed
# sign-off's routing check). Only markers that the final database does not
# have count. Each marker is a list: type, layer, nets, box in um.
proc read_markers {file} {
  set markers {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      lappend markers [split $line "\t"]
    }
  }
  close $handle
  return $markers
}

proc new_markers {markers baseline} {
  set known {}
  foreach marker $baseline {
    dict set known $marker 1
  }
  set new {}
  foreach marker $markers {
    if {![dict exists $known $marker]} {
      lappend new $marker
    }
  }
  return $new
}

# the nets whose guides overlap any of the rectangles (in database units)
proc nets_near {rects} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
          lappend found $net
          break
        }
      }
      if {[llength $found] && [lindex $found end] eq $net} {
        break
      }
    }
  }
  return $found
}


# the nets that a step routed, one name a line, for the next step to check
proc write_rerouted {nets file} {
  set handle [open $file w]
  foreach name [dict keys $nets] {
    puts $handle $name
  }
  close $handle
}

proc read_rerouted {file} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $file]
  foreach name [split [string trimright [read $handle] "\n"] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: rerouted net $name of $file is not in the database"
    }
    dict set nets $name $net
  }
  close $handle
  return $nets
}
