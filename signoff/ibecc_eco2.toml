# ibecc ECO 2 sign-off configuration
include = "signoff/ibecc_eco2.limits.toml"
design = "eco/design_eco2.json"
patience = 3

[files]
synth = "build/eco2/synth/ibecc.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibecc_shift.sdc"]

# memories: kit macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first placement"

# read DMI is not used, since read DBI is off
[[allow]]
what = "unread_input"
names = ["phy_a_rdmi", "phy_b_rdmi"]
reason = "read DBI is off, so one DMI bit error cannot corrupt eight symbols; the inputs exist for the PHY lane width"

# Port budgets in the shift mode. The locked limits give the requirements' budgets for the functional
# mode only; the requirements state them without a mode, so the shift mode keeps the same figures.
[[timing.port]]
name = "phy_a_r*"
modes = ["shift"]
input_ns = [0.10, 0.45]

[[timing.port]]
name = "phy_b_r*"
modes = ["shift"]
input_ns = [0.10, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# read capture flops, timed against the pins
[[timing.offset]]
name = ["u_rd_channel_a.capture_*", "u_rd_channel_b.capture_*"]
reason = "each read lane's capture flops sit on a short rclk trunk of their own, at most 90 ps after the pin with at most 30 ps of spread, because the read window is specified at the pins; the 1,024 falling-edge FIFO flops of each channel hang from a deeper branch, so the clock's mean arrival lies about 100 ps after the capture flops"

# no register field lies in bits 28 to 30
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "the register map defines no field in bits 28 to 30 of any register, so writes to them are ignored"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rd_channel_a.lane_fifo[*].u_fifo.write_gray_q", "u_rd_channel_b.lane_fifo[*].u_fifo.write_gray_q"]
reason = "Gray-coded write pointers of the read FIFOs, two stages into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_channel_a.lane_ready_q", "u_rd_channel_b.lane_ready_q"]
reason = "lane-ready level from each read clock, two stages into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_req_q", "u_cfg_port.cross_ack_q", "u_regs.bank_irq"]
reason = "request and acknowledge toggles of the register port, and the interrupt level into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rd_channel_a.lane_fifo[*].u_fifo.entry_store[*].storage_q", "u_rd_channel_b.lane_fifo[*].u_fifo.entry_store[*].storage_q"]
reason = "FIFO words, read in clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_addr_q", "u_cfg_port.request_write_q", "u_cfg_port.request_wdata_q"]
reason = "register request held in cfg_clk from the request toggle until its acknowledge, taken in clk_core behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.response_rdata_q", "u_cfg_port.response_err_q"]
reason = "register response held in clk_core until the next request, taken in cfg_clk behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage*", "u_rd_channel_a.u_reset_sync.sync_stage*", "u_rd_channel_b.u_reset_sync.sync_stage*"]
modes = ["func"]
reason = "the core reset is released in clk_core, rclk_a and rclk_b through a two-stage synchronizer each"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the register port reset is released in cfg_clk through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rd_channel_a.lane_fifo[*]*", "u_rd_channel_b.lane_fifo[*]*", "u_rd_channel_a.lane_ready_q", "u_rd_channel_b.lane_ready_q"]
modes = ["func"]
reason = "the test-mode reset bypass is mapped with a redundant term in which rst_n meets the synchronized reset; with test_mode at 0 that term only repeats the synchronized reset, so rst_n asserts these flops asynchronously and their release follows the synchronizer"

# mixed read and write phase of the same workload, beside the read-only window's locked goal
[[goal]]
figure = "bench_mixed_phy_bytes_per_cycle"
min = 31.9

# Release 2.0's routed database is the start. The change is metal-only: every cell, its place and the fill stay,
# and only wires and vias of M1 to M7 and V1 to V6 change
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO on release 2.0 with the spare cells in place"

# What the edit may change, set from the edit before the first ECO run: no cell added, removed, resized or
# moved, and exactly its 7 nets rerouted (the flush idle net, both seq_idle complements, the cluster's tie net,
# the spare flop's scan output, and the two new nets), since every other wire is held
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

# Top-level tests of release 1.2: the drain after a reset, the read wait under write priority and the held READ's data
[[extra_bench]]
top = "ibecc_drain_tb"
files = ["tests/drain/ibecc_drain_tb.sv"]

[[extra_bench]]
top = "ibecc_read_wait_tb"
files = ["model/ref/ibecc_ref_gf_pkg.sv", "model/ref/ibecc_ref_rs_pkg.sv", "model/ref/ibecc_ref_map_pkg.sv",
         "model/ref/ibecc_ref_memory_pkg.sv", "tb/ibecc_tb_pkg.sv", "tb/ibecc_tb_core.sv", "tb/ibecc_tb_sequencer.sv",
         "tb/ibecc_tb_regs.sv", "tb/ibecc_tb_slot_monitor.sv", "tests/read_wait/ibecc_read_wait_tb.sv"]

[[extra_bench]]
top = "ibecc_fifo_bound_tb"
files = ["model/ref/ibecc_ref_gf_pkg.sv", "model/ref/ibecc_ref_rs_pkg.sv", "model/ref/ibecc_ref_map_pkg.sv",
         "model/ref/ibecc_ref_memory_pkg.sv", "tb/ibecc_tb_pkg.sv", "tb/ibecc_tb_core.sv", "tb/ibecc_tb_sequencer.sv",
         "tb/ibecc_tb_regs.sv", "tests/read_fifo/ibecc_fifo_bound_tb.sv"]

# Release 2.1's test: CTRL = 0x0 retried through the end of a flush
[[extra_bench]]
top = "ibecc_ctrl_retry_tb"
files = ["model/ref/ibecc_ref_gf_pkg.sv", "model/ref/ibecc_ref_rs_pkg.sv", "model/ref/ibecc_ref_map_pkg.sv",
         "model/ref/ibecc_ref_memory_pkg.sv", "tb/ibecc_tb_pkg.sv", "tb/ibecc_tb_core.sv", "tb/ibecc_tb_sequencer.sv",
         "tb/ibecc_tb_regs.sv", "tests/ctrl_retry/ibecc_ctrl_retry_tb.sv"]
