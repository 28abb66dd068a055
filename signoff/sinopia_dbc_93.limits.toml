kind = "block"
kit = "sky130hd"
cells = 78000

# the block's share of the 2% per rail; a top's grid takes the rest
[limits]
ir_drop_pct = 1.5

# no set_max_delay longer than one grade period (resets, crossings, idle scan pins)
[timing]
max_delay_ns = 10.7744

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# video clock of the 93 grade: 92.8125 MHz, 5/4 of the 74.25 MHz pixel rate
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 10.7744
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

# SDI receiver, west edge: 40% of the cycle
[[timing.port]]
name = ["vin_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.31]

# output formatter, east edge: 45% of the cycle
[[timing.port]]
name = ["vout_*"]
modes = ["func", "capture"]
output_ns = [0.0, 4.85]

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

# each SRAM taken at 5.7 mW for static drop (5 mW scaled to the faster clock)
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.7, sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.7, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.7 }

# one pixel per eye per clock
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# port-to-port latency in every run
[[goal]]
figure = "bench_min_latency_cycles"
min = 192

[[goal]]
figure = "bench_max_latency_cycles"
max = 192

# outline at 45% utilization of the frozen netlist, about 2:1 (3,507.0 x 1,751.7 um die)
[[goal]]
figure = "die_area_um2"
min = 6081000
max = 6205000
