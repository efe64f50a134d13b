proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc on_track {value offset} {
  return [expr {$offset + 0.048 * round(($value - $offset) / 0.048)}]
}

proc place_row {names edge start pitch} {
  set position $start
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.288} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.288 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]

# south edge, five M5 tracks a pin
set pitch 0.24
set corner 2.0
set egress [concat noc_tx_valid [bus noc_tx_hdr 26] [bus noc_tx_data 256] noc_tx_stop]
set fault [concat fault_valid [bus fault_kind 2] [bus fault_core 6] [bus fault_pattern 8]]
set ingress [concat noc_rx_stop noc_rx_valid [bus noc_rx_hdr 26] [bus noc_rx_data 256]]
place_row $egress south [on_track $corner 0.012] $pitch
place_row $fault south [on_track [expr {($die_x1 - $pitch * [llength $fault]) / 2}] 0.012] $pitch
place_row $ingress south [on_track [expr {$die_x1 - $corner - $pitch * [llength $ingress]}] 0.012] $pitch

# west edge
# one scan_in and scan_out pair in each sixteenth of the core height, so each
# chain band has its pins beside it.
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set slot [expr {([$core yMax] - [$core yMin]) / double($dbu) / 16}]
for {set i 0} {$i < 16} {incr i} {
  set y [on_track [expr {$core_y0 + ($i + 0.5) * $slot}] 0.012]
  place_row [list "scan_in\[$i\]" "scan_out\[$i\]"] west $y 0.48
}
set control {clk rst_n scan_mode scan_en mbist_start mbist_done mbist_fail}
place_row $control west [on_track [expr {$core_y0 + 2 * $slot - 3.5 * 0.96}] 0.012] 0.96
