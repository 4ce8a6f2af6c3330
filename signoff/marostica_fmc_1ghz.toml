# The 1.0 GHz speed grade: the function of release 1.5 with clk_core at 1000 ps, laid out anew from synthesis
# on 1.3's die and pins. Its sources are the copy that make grade-1ghz-source writes (the release's patches
# and those of grade/1ghz); its synthesized netlist and layout are the copy's own. The limits are the
# grade's locked ones, which hold the die's width and height; the views are committed under views/1ghz.
include = ["signoff/marostica_fmc_1ghz.limits.toml"]
name = "marostica_fmc_1ghz"
design = "$design_file"

[vars]
design_file = "build/grade/1ghz/design.json"
layout = "build/grade/1ghz/src/build/flow"
source = "build/grade/1ghz/src"

[files]
synth = "$source/build/synth/marostica_fmc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["$source/constraints/marostica_fmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/marostica_fmc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[timing.port]]
name = ["clk_core", "clk_host", "clk_mac", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_core_n", "rst_host_n", "rst_mac_n", "scan_in*", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.5, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
load_ff = 3

[[timing.port]]
name = ["host_req_*", "host_snp_*", "host_rsp_*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["mac_tx_*", "mac_rx_*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["host_snp_data[120]", "host_snp_data[121]", "host_snp_data[122]", "host_snp_data[123]",
         "host_snp_data[124]", "host_snp_data[125]", "host_snp_data[126]", "host_snp_data[127]"]
reason = "reserved bits of a snoop, whose place the host port gives to the stamp of requests taken before it"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wr_count_gray", "u_req_fifo.rd_count_gray", "u_req_fifo.wr_state", "u_req_fifo.rd_state",
        "u_snp_fifo.wr_count_gray", "u_snp_fifo.rd_count_gray", "u_snp_fifo.wr_state", "u_snp_fifo.rd_state",
        "u_rsp_fifo.wr_count_gray", "u_rsp_fifo.rd_count_gray", "u_rsp_fifo.wr_state", "u_rsp_fifo.rd_state",
        "u_tx_fifo.wr_count_gray", "u_tx_fifo.rd_count_gray", "u_tx_fifo.wr_state", "u_tx_fifo.rd_state",
        "u_rx_fifo.wr_count_gray", "u_rx_fifo.rd_count_gray", "u_rx_fifo.wr_state", "u_rx_fifo.rd_state"]
reason = "each FIFO end passes a Gray count of finished transfers or beats and a Gray-coded flush state, which step by one bit, through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.side_rows", "u_rx_fifo.side_rows", "u_rsp_fifo.side_rows"]
to = ["u_tx_fifo.rd_side", "u_rx_fifo.rd_side", "u_rsp_fifo.rd_side"]
reason = "sideband rows are written under the write pointer and read only once the synchronized write count shows the transfer complete, so the selected row is stable when rd_side samples it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_core_reset_host_sync.stage1", "u_core_reset_mac_sync.stage1"]
modes = ["func"]
reason = "the host and MAC ports sample the core reset as data through two flops of their own clock, so that it reaches them at their clock's edges both when asserted and when released"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_host_reset_sync.stage1", "u_host_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through two flops in the host domain"

[[crossing]]
scheme = "reset"
from = ["rst_mac_n"]
to = ["u_mac_reset_sync.stage1", "u_mac_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through two flops in the MAC domain"

# hand-off views, committed under views/
[[rebuilt]]
committed = "views/1ghz/marostica_fmc.lef"
built = "build/grade/1ghz/handoff/marostica_fmc.lef"

[[rebuilt]]
committed = "views/1ghz/marostica_fmc_*.lib"
built = "build/grade/1ghz/handoff/marostica_fmc_*.lib"

[[rebuilt]]
committed = "views/1ghz/marostica_fmc.*.sdc"
built = "build/grade/1ghz/handoff/marostica_fmc.*.sdc"

[[rebuilt]]
committed = "views/1ghz/marostica_fmc.v.gz"
built = "build/grade/1ghz/handoff/marostica_fmc.v.gz"
