# units are ps and fF, as in the cell libraries

# written by flow/views_sdc.tcl from marostica_fmc.func.sdc, for reading without the project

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

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_host -period 1000 [get_ports clk_host]
create_clock -name clk_mac -period 1241 [get_ports clk_mac]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_host}]
set_clock_uncertainty -setup 35 [get_clocks clk_mac]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_host clk_mac}]

# functional mode
# The clock muxes then pass the functional clocks, and every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# host port, clk_host
set host_clock {-clock clk_host}
lassign [dict get $port_arrival clk_host] host_clock_early host_clock_late
set_input_delay {*}$host_clock -max [expr {450 + $host_clock_late}] $host_inputs
set_input_delay {*}$host_clock -min [expr {30 + $host_clock_early}] $host_inputs
set_output_delay {*}$host_clock -max [expr {400 - $host_clock_early}] $host_outputs
set_output_delay {*}$host_clock -min [expr {-25 - $host_clock_late}] $host_outputs

# MAC port, clk_mac
set mac_clock {-clock clk_mac}
lassign [dict get $port_arrival clk_mac] mac_clock_early mac_clock_late
set_input_delay {*}$mac_clock -max [expr {560 + $mac_clock_late}] $mac_inputs
set_input_delay {*}$mac_clock -min [expr {40 + $mac_clock_early}] $mac_inputs
set_output_delay {*}$mac_clock -max [expr {500 - $mac_clock_early}] $mac_outputs
set_output_delay {*}$mac_clock -min [expr {-25 - $mac_clock_late}] $mac_outputs

# reset inputs
# Each reset input is asynchronous, so it needs only a bounded delay and no hold check. The three reach
# the clear pins of the domain synchronizers (u_core_reset_sync, u_host_reset_sync, u_mac_reset_sync),
# and rst_core_n also reaches the data input of the first stage of u_core_reset_host_sync and
# u_core_reset_mac_sync, which sample it on the port clocks like any other asynchronous input. The clear
# arcs stay untimed, as by default, because the domain synchronizers drive only synchronous resets.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
# the same bound at the outputs, less the early arrival that their delays carry
set_max_delay [expr {1000 - $host_clock_early}] -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}] -to $host_outputs
set_max_delay [expr {1000 - $mac_clock_early}] -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}] -to $mac_outputs
set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]

# scan chains
# The chains are idle in functional mode, where every flop takes its data input, so the scan inputs
# need only a bounded delay. This also bounds the hops where a chain passes through a lockup latch from
# one clock tree to another. The proof that no scan input reaches a register here is the equivalence of
# the stitched, placed netlist with the RTL under scan_en at 0 (make lec-place). scan_out is held at 0 by
# scan_mode in this mode and needs no constraint.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# the same bound at the outputs, less the early arrival that their delays carry
set_max_delay [expr {2000 - $host_clock_early}] -ignore_clock_latency -from [get_ports {scan_in[*]}] -to $host_outputs
set_max_delay [expr {2000 - $mac_clock_early}] -ignore_clock_latency -from [get_ports {scan_in[*]}] -to $mac_outputs
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_pins */SI]
set_false_path -hold -to [get_pins */SI]

# FIFO crossings
# Each FIFO end crosses a Gray count and a Gray-coded flush state to the other clock, each changing one
# bit at a time into a two-flop synchronizer, so their bits need only reach the synchronizer within the
# faster clock's period, and hold has no meaning there. The sideband rows are written a transfer ahead of
# the count that publishes them and read only once the count has crossed, so the same bound holds.

# request and snoop FIFOs, clk_host to clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_req_fifo.wr_count_gray* u_req_fifo.wr_state*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_req_fifo.wr_count_gray* u_req_fifo.wr_state*}] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_req_fifo.rd_count_gray* u_req_fifo.rd_state*}] -to [get_clocks clk_host]
set_false_path -hold -from [get_cells {u_req_fifo.rd_count_gray* u_req_fifo.rd_state*}] -to [get_clocks clk_host]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_snp_fifo.wr_count_gray* u_snp_fifo.wr_state*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_snp_fifo.wr_count_gray* u_snp_fifo.wr_state*}] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_snp_fifo.rd_count_gray* u_snp_fifo.rd_state*}] -to [get_clocks clk_host]
set_false_path -hold -from [get_cells {u_snp_fifo.rd_count_gray* u_snp_fifo.rd_state*}] -to [get_clocks clk_host]

# response FIFO, clk_core to clk_host, with sideband rows
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_rsp_fifo.wr_count_gray* u_rsp_fifo.wr_state* u_rsp_fifo.side_rows*}] -to [get_clocks clk_host]
set_false_path -hold -from [get_cells {u_rsp_fifo.wr_count_gray* u_rsp_fifo.wr_state* u_rsp_fifo.side_rows*}] -to [get_clocks clk_host]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_rsp_fifo.rd_count_gray* u_rsp_fifo.rd_state*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_rsp_fifo.rd_count_gray* u_rsp_fifo.rd_state*}] -to [get_clocks clk_core]

# tx FIFO, clk_core to clk_mac, with sideband rows
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_tx_fifo.wr_count_gray* u_tx_fifo.wr_state* u_tx_fifo.side_rows*}] -to [get_clocks clk_mac]
set_false_path -hold -from [get_cells {u_tx_fifo.wr_count_gray* u_tx_fifo.wr_state* u_tx_fifo.side_rows*}] -to [get_clocks clk_mac]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_tx_fifo.rd_count_gray* u_tx_fifo.rd_state*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_tx_fifo.rd_count_gray* u_tx_fifo.rd_state*}] -to [get_clocks clk_core]

# rx FIFO, clk_mac to clk_core, with sideband rows
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_rx_fifo.wr_count_gray* u_rx_fifo.wr_state* u_rx_fifo.side_rows*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_rx_fifo.wr_count_gray* u_rx_fifo.wr_state* u_rx_fifo.side_rows*}] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_rx_fifo.rd_count_gray* u_rx_fifo.rd_state*}] -to [get_clocks clk_mac]
set_false_path -hold -from [get_cells {u_rx_fifo.rd_count_gray* u_rx_fifo.rd_state*}] -to [get_clocks clk_mac]
