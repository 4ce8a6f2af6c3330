rtl/fmc_pkg.sv
rtl/fmc_clock_gate.sv
rtl/fmc_clock_mux.sv
rtl/fmc_reset_sync.sv
rtl/fmc_sync.sv
rtl/fmc_sram_64x64.sv
rtl/fmc_sram_128x64.sv
rtl/fmc_sram_64x28.sv
rtl/fmc_sram_256x128.sv
rtl/fmc_sram_64x256.sv
rtl/fmc_async_fifo.sv
rtl/fmc_host_port.sv
rtl/fmc_mac_port.sv
rtl/fmc_eth_config.sv
rtl/fmc_eth_framer.sv
rtl/fmc_eth_parser.sv
rtl/fmc_eth.sv
rtl/fmc_miss_table.sv
rtl/fmc_tag_pipe.sv
rtl/fmc_data_array.sv
rtl/marostica_fmc.sv
