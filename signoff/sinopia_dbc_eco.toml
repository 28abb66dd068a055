# Release 1.2: the release 1.1 layout with the metal-only fix of make eco
include = ["signoff/sinopia_dbc.limits.toml", "signoff/power_sources.toml", "signoff/sinopia_dbc.common.toml"]
design = "build/eco/src/design.json"
patience = 2

[vars]
synth = "build/eco/synth"
flow = "build/eco/flow"
base = "build/flow"

[files]
synth = "$synth/sinopia_dbc.v"
def = "$flow/sinopia_dbc.def"
gds = "$flow/sinopia_dbc.gds"

# The fix may change only the layers from li1 to met3. The held masks are
# via3, met4, via4 and met5, which carry the grid straps.
[frozen]
start = "$base/sinopia_dbc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree", "ports"]
layers = ["li1", "mcon", "via3", "met4", "via4", "met5"]
except = [
    "spare_g05_06_mux2_2_0",
    "spare_g05_06_buf_4_0",
    "spare_g05_06_lo",
    "u_estimator.u_winner.bin_valid$_DFF_PP0_",
    "u_capture.start_seen",
    "eco_u_estimator_u_winner_bin_valid_next",
    "eco_u_estimator_u_winner_bin_valid_next_buffered",
]
reason = "the fix takes a mux2 and a buf_4 of island g05_06 off their tie net and gates the winner's bin_valid with the capture unit's start_seen; those nets are routed again on met1 to met3"

# A metal-only fix adds, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
