# Macros, scan and crossings of the block, shared by its configurations and the speed grade's

# SRAM macros: the layout uses run-time LEF copies with antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["rtl/sram/sky130_sram_2kbyte_1rw1r_32x512_8_model.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/sram_views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["rtl/sram/sky130_sram_1kbyte_1rw1r_8x1024_8_model.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["rtl/sram/sky130_sram_1kbyte_1rw1r_32x256_8_model.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, the edge of its characterised range, which no kit cell drives at the slow corner; the SDC holds them to 0.5 ns, the macros' limit on their other inputs"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the nine chains stitched by location after the first global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each port reset asserts asynchronously and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers and the tester holds both resets steady while it clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.done", "u_register_port.acknowledged"]
reason = "the four-phase request and done flags of the register port, and the acknowledged flag beside the request, cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_we", "u_register_port.hold_addr", "u_register_port.hold_wdata"]
to = ["u_register_port.acc_we", "u_register_port.acc_addr", "u_register_port.acc_wdata"]
reason = "held on reg_clk from before the request flag rises until it falls, and loaded on clk only by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_settings.u_read_data.q"]
to = ["u_register_port.reg_rdata"]
reason = "held on clk until the next access, and loaded on reg_clk only by the synchronized done flag"

[power]
mode = "func"
# the feed points come from signoff/power_sources.toml
