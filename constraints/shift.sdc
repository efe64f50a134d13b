set scan_period 10000

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
# shift mode holds only scan_mode high. scan_en is left free, so shift and
# capture paths and the enable network are all timed.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -max 4000 {*}$outside $scan_inputs
set_input_delay -min 0 {*}$outside $scan_inputs
set_output_delay -max 4000 {*}$outside $scan_outputs
set_output_delay -min 0 {*}$outside $scan_outputs

# every other port
set other_inputs [get_ports {rst_n noc_rx_valid noc_rx_hdr[*] noc_rx_data[*] noc_tx_stop mbist_start}]
set other_outputs [get_ports {noc_rx_stop noc_tx_valid noc_tx_hdr[*] noc_tx_data[*] fault_* mbist_done mbist_fail}]
set_input_delay -max [expr {0.40 * $scan_period}] {*}$outside $other_inputs
set_input_delay -min 0 {*}$outside $other_inputs
set_output_delay -max [expr {0.40 * $scan_period}] {*}$outside $other_outputs
set_output_delay -min 0 {*}$outside $other_outputs

# exceptions
# in scan mode the tester owns reset through the bypass and the two
# synchronizer stages feed nothing. rst_n still clears them asynchronously,
# so that delay keeps a bound of one shift period and no removal check.
set synchronizer_resets [get_pins u_reset_sync/*/RESETN]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rst_n] -to $synchronizer_resets
set_false_path -hold -from [get_ports rst_n] -to $synchronizer_resets
