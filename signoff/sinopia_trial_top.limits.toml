kind = "block"
kit = "sky130hd"
# own logic of the trial top: about 140 flip-flops of three register stages
cells = 400

# the top's share of the 2% per rail; the block's own drop adds to it
[limits]
ir_drop_pct = 0.5

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# video clock at 81.675 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 12.2436
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# scan shift at 25 MHz
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# SDI receiver, west edge
[[timing.port]]
name = ["vin_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.9]

# output formatter, east edge
[[timing.port]]
name = ["vout_*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.5]

# register port, north edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# one pixel per eye per clock
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# 192 clocks in the block and one register stage on each side
[[goal]]
figure = "bench_min_latency_cycles"
min = 194

[[goal]]
figure = "bench_max_latency_cycles"
max = 194
