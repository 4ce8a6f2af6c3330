kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 1.241
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["host_req_*", "host_snp_*", "host_rsp_*"]
modes = ["func"]
input_ns = [0.030, 0.450]
output_ns = [-0.025, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["mac_tx_*", "mac_rx_*"]
modes = ["func"]
input_ns = [0.040, 0.560]
output_ns = [-0.025, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_hit_interval_ps"
max = 4100

[[goal]]
figure = "bench_line_host_cycles"
max = 4

[[goal]]
figure = "miss_round_trips_per_us"
value = "bench_miss_mb_per_s / (bench_miss_entries * 64.0)"
min = 0.9

[[goal]]
figure = "bench_miss_entries"
min = 32
max = 48

[[goal]]
figure = "die_width_um"
min = 255.7
max = 255.8

[[goal]]
figure = "die_height_um"
min = 170.45
max = 170.55

[[goal]]
figure = "die_width_to_height"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
