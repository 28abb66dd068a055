include = ["signoff/sinopia_trial_top.limits.toml", "signoff/trial_top_power_sources.toml"]
design = "designs/sinopia_trial_top.json"
patience = 2

# The folders of the top's netlist and layout, and of the block's views (-D ...)
[vars]
synth = "build/top/synth"
flow = "build/top/flow"
views = "build/views"

[files]
synth = "$synth/sinopia_trial_top.v"
def = "$flow/sinopia_trial_top.def"
gds = "$flow/sinopia_trial_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sinopia_trial_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sinopia_trial_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sinopia_trial_top.sdc"]

# The hardened block, from its hand-off views
[[macro]]
name = "sinopia_dbc"
lef = "$views/sinopia_dbc.lef"
gds = "$views/sinopia_dbc.gds"
lib = { ss_100C_1v60 = "$views/sinopia_dbc__ss_100C_1v60.lib", tt_025C_1v80 = "$views/sinopia_dbc__tt_025C_1v80.lib", ff_n40C_1v95 = "$views/sinopia_dbc__ff_n40C_1v95.lib" }

# The block's SRAMs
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

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the stages' flops are swapped to scan flops after the floorplan and stitched by location into chains 9 (clk) and 10 (reg_clk) after the first global placement; chains 0 to 8 are the block's"

[power]
mode = "func"

# Crossings at the block's pins; the block's own crossings are inside it
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_dbc.rst_n", "u_dbc.reg_rst_n"]
modes = ["func"]
reason = "each port reset goes straight to the block, which asserts it asynchronously and releases it through its own two-flop reset synchronizer; the block's own crossing check judges that synchronizer, which the top sees only as a pin"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_dbc.rst_n", "u_dbc.reg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the block's reset synchronizers and the tester holds both resets steady while it clocks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_dbc.scan_in"]
modes = ["func", "capture"]
reason = "the chain inputs reach only the block's scan multiplexers, which scan_en holds on the functional path outside shift; the tester drives them in shift alone, where each is timed on its chain's clock"

# Mutants. The block is mutated in its own sign-off run with the same twelve runs, so at the
# top it is simulated as written and the draw falls on the top's own logic.
[[mutants.keep]]
module = "sinopia_dbc"
reason = "the hardened block, whose mutants the block's own sign-off run draws and judges with the same twelve runs"
