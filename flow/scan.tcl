proc is_synchronizer {inst} {
  return [string match u_reset_sync/* [$inst getName]]
}

# odb refuses to swap masters whose pins differ, and SDFH adds SE and SI, so
# each flop is rebuilt under its own name.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "scan: no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] || [is_synchronizer $inst]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the RTL ties every scan output low, so the port leaves its tie net and a
# tie cell left without loads is removed.
proc free_port {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect

  # port buffering can stand between the tie cell and the port, and both serve nothing once a chain drives it
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# chains by location
# flops are cut by height into bands of equal count, one a chain. A chain runs
# east along the lower half of its band and back west along the upper half,
# so both ends lie towards the west edge.
proc stitch_scan_chains {count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_synchronizer $inst]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total flops for $count chains"
  }

  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    free_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "scan: chain $chain has [llength $order] flops"
    set start $end
  }
}
