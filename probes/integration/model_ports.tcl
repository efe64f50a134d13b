# Usage: HANDOFF_CORNER=SS sta -no_init -exit probes/integration/model_ports.tcl
source flow/handoff_lib.tcl

# the port groups of probes/port_slack/ports.tcl, without scan_mode and scan_en,
# which the model's constraints hold by case analysis
foreach {label from to} {
  noc_in   {noc_rx_valid noc_rx_hdr[*] noc_rx_data[*] noc_tx_stop} {}
  noc_out  {} {noc_rx_stop noc_tx_valid noc_tx_hdr[*] noc_tx_data[*]}
  fault_out {} {fault_*}
  other_in {scan_in[*] mbist_start} {}
  other_out {} {scan_out[*] mbist_done mbist_fail}
} {
  foreach delay {max min} {
    if {$from ne ""} {
      set paths [find_timing_paths -from [get_ports $from] -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to [get_ports $to] -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      error "model_ports: no $delay path for $label"
    }
    set worst ""
    foreach p $paths { if {$worst eq "" || [get_property $p slack] < [get_property $worst slack]} { set worst $p } }
    puts [format "ports: %s %s %.1f ps %s -> %s" $label $delay [expr {[get_property $worst slack] * 1.0}] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
