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
# each route the router's own checker therefore runs over boxes around the
# rerouted nets' guides, grown by 2 um, with overlapping boxes merged.
proc write_boxes {nets file} {
  set block [ord::get_db_block]
  set grow [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  dict for {name net} $nets {
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "eco: rerouted net $name has no guide to place its check box"
    }
    set x0 {}
    foreach guide $guides {
      set box [$guide getBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    lappend boxes [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] c0 d0 c1 d1
        if {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1} {
          lset out $i [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  set handle [open $file w]
  foreach box $boxes {
    puts $handle $box
  }
  close $handle
  puts "eco: [llength $boxes] check boxes around [dict size $nets] rerouted nets"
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
