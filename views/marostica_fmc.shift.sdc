# units are ps and fF, as in the cell libraries

# port budgets
# The budgets count from the mean clock arrival at the port registers, given here in ps at each corner
# of the layout. Set corner to ss, tt or ff before these constraints are read.
if {![info exists ::corner] || $::corner ni {ss tt ff}} {
  error "set corner to ss, tt or ff before reading these constraints"
}
set mean_arrival [dict get {
  ss {clk_core 297.2 clk_host 204.3 clk_mac 198.1 scan_clk 340.3}
  tt {clk_core 225.2 clk_host 152.6 clk_mac 147.7 scan_clk 255.9}
  ff {clk_core 184.4 clk_host 123.6 clk_mac 119.2 scan_clk 208.0}
} $::corner]

# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# The clock muxes then pass scan_clk to all three trees, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set host_inputs [get_ports -filter "direction == input" {host_req_* host_snp_* host_rsp_*}]
set host_outputs [get_ports -filter "direction == output" {host_req_* host_snp_* host_rsp_*}]
set mac_inputs [get_ports -filter "direction == input" {mac_tx_* mac_rx_*}]
set mac_outputs [get_ports -filter "direction == output" {mac_tx_* mac_rx_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_host clk_mac scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_core_n rst_host_n rst_mac_n scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $host_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $mac_inputs
set_load 3 $host_outputs
set_load 10 $mac_outputs
set_load 3 [get_ports {scan_out[*]}]

# scan chains, scan_clk
set scan_clock {-clock scan_clk}
set scan_clock_arrival [dict get $mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max [expr {2000 + $scan_clock_arrival}] [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min [expr {500 + $scan_clock_arrival}] [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max [expr {2000 - $scan_clock_arrival}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min [expr {0 - $scan_clock_arrival}] [get_ports {scan_out[*]}]

# reset inputs
# The synchronized resets are held inactive in this mode, and the raw inputs still only need a bounded
# delay to their synchronizers and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]

# data inputs of the scan flops
# No flop takes its data input while scan_en is 1, so these paths, among them those between the three
# trees that scan_clk drives, need only a bounded delay and no hold check. The proof is the scan flop's
# own function: with SE at 1 its mux passes SI, so D reaches no state while the chains shift.
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set_max_delay 10000 -ignore_clock_latency -to [get_pins -of_objects $scan_flops -filter "name == D"]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]

# functional ports
# The tester holds these still while the chains shift, and they reach only data inputs, so a bounded
# delay is enough and hold has no meaning.
set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]
set_false_path -hold -from [concat $host_inputs $mac_inputs]
set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]
set_false_path -hold -to [concat $host_outputs $mac_outputs]
