set clk_period 943

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test modes
# a BIST run has scan_mode and scan_en low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# the BIST select is the active register of the mbist controller, held on.
# Its flop has only QN, which carries the inverse, so QN is held at 0.
set bist_select [get_pins -of_objects [get_cells u_mbist/bist_active*] -filter "direction == output"]
if {[llength $bist_select] != 1} {
  error "bist.sdc: expected one BIST select register, found [llength $bist_select] pins"
}
set_case_analysis 0 $bist_select

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NoC port
set noc_inputs [get_ports {noc_rx_valid noc_rx_hdr[*] noc_rx_data[*] noc_tx_stop}]
set noc_outputs [get_ports {noc_rx_stop noc_tx_valid noc_tx_hdr[*] noc_tx_data[*]}]
set_input_delay -max 613 {*}$outside $noc_inputs
set_input_delay -min 0 {*}$outside $noc_inputs
set_output_delay -max 613 {*}$outside $noc_outputs
set_output_delay -min 0 {*}$outside $noc_outputs

# fault sideband
set fault_outputs [get_ports {fault_valid fault_kind[*] fault_core[*] fault_pattern[*]}]
set_output_delay -max 425 {*}$outside $fault_outputs
set_output_delay -min 0 {*}$outside $fault_outputs

# reset, test and BIST ports
set other_inputs [get_ports {scan_mode scan_en scan_in[*] mbist_start}]
set other_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay -max [expr {0.65 * $clk_period}] {*}$outside $other_inputs
set_input_delay -min 0 {*}$outside $other_inputs
set_output_delay -max [expr {0.65 * $clk_period}] {*}$outside $other_outputs
set_output_delay -min 0 {*}$outside $other_outputs

# exceptions
# rst_n is asynchronous and reaches only the two synchronizer stages, whose
# release the second stage resolves, so its delay keeps a bound of one period
# and no removal check. It has no input delay, because one counted from the
# mean clock arrival would add the tree's latency to a bound that ignores it.
set synchronizer_resets [get_pins u_reset_sync/*/RESETN]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $synchronizer_resets
set_false_path -hold -from [get_ports rst_n] -to $synchronizer_resets
