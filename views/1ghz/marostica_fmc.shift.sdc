# units are ps and fF, as in the cell libraries

# written by flow/views_sdc.tcl from marostica_fmc.shift.sdc, for reading without the project

# port budgets
# The budgets count from the early and the late clock arrival, in ps at each corner of the layout, at
# the register whose arrival the project's own constraints take. Set corner to ss, tt or ff before these
# constraints are read.
if {![info exists ::corner] || $::corner ni {ss tt ff}} {
  error "set corner to ss, tt or ff before reading these constraints"
}
set port_arrival [dict get {
  ss {clk_core {227.8 268.0} clk_host {164.7 192.5} clk_mac {144.1 169.3} scan_clk {285.9 329.0}}
  tt {clk_core {177.0 206.1} clk_host {127.3 148.8} clk_mac {109.4 127.9} scan_clk {218.8 253.8}}
  ff {clk_core {150.7 173.5} clk_host {108.3 125.3} clk_mac {91.0 106.0} scan_clk {185.6 213.2}}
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
lassign [dict get $port_arrival scan_clk] scan_clock_early scan_clock_late
set_input_delay {*}$scan_clock -max [expr {2000 + $scan_clock_late}] [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min [expr {500 + $scan_clock_early}] [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max [expr {2000 - $scan_clock_early}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min [expr {0 - $scan_clock_late}] [get_ports {scan_out[*]}]

# reset inputs
# The synchronized resets are held inactive in this mode. The raw inputs still need only a bounded delay
# and no hold check to the clear pins of the domain synchronizers and, for rst_core_n, to the data input
# of the first stage of u_core_reset_host_sync and u_core_reset_mac_sync.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
# the same bound at the outputs, less the early arrival that their delays carry
set_max_delay [expr {1000 - $scan_clock_early}] -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]

# data inputs of the scan flops
# No flop takes its data input while scan_en is 1, so these paths, among them those between the three
# trees that scan_clk drives, need only a bounded delay and no hold check. The proof is the scan flop's
# own function: with SE at 1 its mux passes SI, so D reaches no state while the chains shift.
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set_max_delay 10000 -ignore_clock_latency -to [get_pins -of_objects $scan_flops -filter "name == D"]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]

# functional ports
# The tester holds these still while the chains shift, so a bounded delay is enough and hold has no
# meaning. The inputs reach data inputs of the port registers and also the enables of the two output
# clock gates (u_host_port.u_rsp_out_gate.u_cell/ENA, u_mac_port.u_tx_out_gate.u_cell/ENA), whose hold
# does not matter either, since SE at 1 holds every gate open while the chains shift.
set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]
# the same bound at the outputs, less the early arrival that their delays carry
set_max_delay [expr {5000 - $scan_clock_early}] -ignore_clock_latency -from [concat $host_inputs $mac_inputs] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [concat $host_inputs $mac_inputs]
set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]
set_false_path -hold -to [concat $host_outputs $mac_outputs]
