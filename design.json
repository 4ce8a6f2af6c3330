{
 "top": "marostica_fmc",
 "files": [
  "rtl/fmc_pkg.sv",
  "rtl/fmc_clock_gate.sv",
  "rtl/fmc_clock_mux.sv",
  "rtl/fmc_reset_sync.sv",
  "rtl/fmc_sync.sv",
  "rtl/fmc_sram_64x64.sv",
  "rtl/fmc_sram_128x64.sv",
  "rtl/fmc_sram_64x28.sv",
  "rtl/fmc_sram_256x128.sv",
  "rtl/fmc_sram_64x256.sv",
  "rtl/fmc_async_fifo.sv",
  "rtl/fmc_host_port.sv",
  "rtl/fmc_mac_port.sv",
  "rtl/fmc_eth_config.sv",
  "rtl/fmc_eth_framer.sv",
  "rtl/fmc_eth_parser.sv",
  "rtl/fmc_eth.sv",
  "rtl/fmc_miss_table.sv",
  "rtl/fmc_tag_pipe.sv",
  "rtl/fmc_data_array.sv",
  "rtl/marostica_fmc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_host",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_mac",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_host_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mac_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "marostica_fmc_tb",
  "files": [
   "model/fmc_model.sv",
   "tb/fmc_tb_pkg.sv",
   "tb/fmc_host_agent.sv",
   "tb/fmc_server.sv",
   "tb/marostica_fmc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=hits",
   "+test=misses",
   "+test=stores",
   "+test=snoops",
   "+test=timeouts",
   "+test=config",
   "+test=full",
   "+test=reset_host",
   "+test=reset_mac",
   "+test=reset_core",
   "+test=reset_all",
   "+test=workload"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fmc_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram7_64x28",
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/marostica_fmc.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}