# ECO on the final database by threshold-voltage swaps
# Each flavour of an ASAP7 cell (R, L, SL) has the same outline, pins and
# obstructions on the routing layers, and differs only in its VT layer. A
# swap therefore keeps every wire, so sign-off's parasitics of the final
# database hold for the ECO database and nothing is routed again. The ECOs
# of runs r09 to r12 rerouted the nets that they changed, and each left
# spacing markers between those nets and their neighbours.
#
# The stage runs in two sessions. The clock swaps of this one move the
# register tree against the register that the port budgets count from, and
# OpenSTA can neither replace nor unset a port delay with a reference pin, so
# the repairs run in a second session (flow/eco.tcl) that takes the budgets
# again from the swapped tree, as sign-off does. In one session, run r24's
# view read scan_in[10] to u_ingress/cfg_data[98] at +12.0 ps after the
# swaps, and sign-off at -5.6 ps.
package require json
set eco_database build/final/bitonto_itc.odb
source flow/eco_view.tcl
report_stage build/eco/before.rpt

# margins from the measured gap
# The slack of this view is compared at each corner with sign-off's on the
# same database, and each margin grows by the most that this view reads
# above sign-off.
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
puts [format "eco: margins setup %.2f ps, hold %.2f ps" $setup_margin $hold_margin]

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

# setup headroom on the inputs
# The clock swaps below move the register tree up to about 10 ps earlier
# against the register that the port budgets count from (run r24), and the
# inputs' setup pays for it. Where swaps are due, the paths from the inputs
# are first made faster to 12 ps over the setup margin, so that the swaps'
# setup guard does not refuse them.
if {[llength $late]} {
  set headroom_swaps [repair_setup [expr {$setup_margin + 12.0}] [all_inputs -no_clocks]]
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts [format "eco: %d swaps for setup headroom on the inputs, setup %.1f ps, hold %.1f ps" $headroom_swaps $setup $hold]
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

# for the repair session
set handle [open build/eco/margins.tcl w]
puts $handle [format "set setup_margin %.3f\nset hold_margin %.3f" $setup_margin $hold_margin]
close $handle
set handle [open build/eco/clock_swaps.txt w]
dict for {name original} $swaps {
  puts $handle "$name $original"
}
close $handle
write_db build/eco/clock.odb
