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

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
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
set host_clock_arrival [dict get $mean_arrival clk_host]
set_input_delay {*}$host_clock -max [expr {450 + $host_clock_arrival}] $host_inputs
set_input_delay {*}$host_clock -min [expr {30 + $host_clock_arrival}] $host_inputs
set_output_delay {*}$host_clock -max [expr {400 - $host_clock_arrival}] $host_outputs
set_output_delay {*}$host_clock -min [expr {-25 - $host_clock_arrival}] $host_outputs

# MAC port, clk_mac
set mac_clock {-clock clk_mac}
set mac_clock_arrival [dict get $mean_arrival clk_mac]
set_input_delay {*}$mac_clock -max [expr {560 + $mac_clock_arrival}] $mac_inputs
set_input_delay {*}$mac_clock -min [expr {40 + $mac_clock_arrival}] $mac_inputs
set_output_delay {*}$mac_clock -max [expr {500 - $mac_clock_arrival}] $mac_outputs
set_output_delay {*}$mac_clock -min [expr {-25 - $mac_clock_arrival}] $mac_outputs

# reset inputs
# Each reset is asserted asynchronously and released through its own synchronizer, so its input only
# needs a bounded delay to the synchronizer and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]

# rst_core_n also clears one synchronizer at the host port and one at the MAC port, whose outputs gate
# the ports' ready at once. The timer skips asynchronous clear arcs by default, so they are turned on
# here and that path is bounded to one cycle of each port's clock. The three domain synchronizers keep
# their clear arcs untimed, because their outputs reach only synchronous resets and are held for two
# edges after release.
set sta_preset_clear_arcs_enabled 1
set_disable_timing -from RESETN -to QN [get_cells -filter "ref_name =~ DFF*" {u_core_reset_sync.stage* u_host_reset_sync.stage* u_mac_reset_sync.stage*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -through [get_pins {u_core_reset_host_sync.stage2*/QN}]
set_max_delay 1241 -ignore_clock_latency -from [get_ports rst_core_n] -through [get_pins {u_core_reset_mac_sync.stage2*/QN}]

# scan chains
# The chains are idle in functional mode, where every flop takes its data input, so the scan inputs
# need only a bounded delay. This also bounds the hops where a chain passes through a lockup latch from
# one clock tree to another. The proof that no scan input reaches a register here is the equivalence of
# the stitched, placed netlist with the RTL under scan_en at 0 (make lec-place). scan_out is held at 0 by
# scan_mode in this mode and needs no constraint.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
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
set_max_delay 1111 -ignore_clock_latency -from [get_cells {u_tx_fifo.wr_count_gray* u_tx_fifo.wr_state* u_tx_fifo.side_rows*}] -to [get_clocks clk_mac]
set_false_path -hold -from [get_cells {u_tx_fifo.wr_count_gray* u_tx_fifo.wr_state* u_tx_fifo.side_rows*}] -to [get_clocks clk_mac]
set_max_delay 1111 -ignore_clock_latency -from [get_cells {u_tx_fifo.rd_count_gray* u_tx_fifo.rd_state*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_tx_fifo.rd_count_gray* u_tx_fifo.rd_state*}] -to [get_clocks clk_core]

# rx FIFO, clk_mac to clk_core, with sideband rows
set_max_delay 1111 -ignore_clock_latency -from [get_cells {u_rx_fifo.wr_count_gray* u_rx_fifo.wr_state* u_rx_fifo.side_rows*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_rx_fifo.wr_count_gray* u_rx_fifo.wr_state* u_rx_fifo.side_rows*}] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_cells {u_rx_fifo.rd_count_gray* u_rx_fifo.rd_state*}] -to [get_clocks clk_mac]
set_false_path -hold -from [get_cells {u_rx_fifo.rd_count_gray* u_rx_fifo.rd_state*}] -to [get_clocks clk_mac]
