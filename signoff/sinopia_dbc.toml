include = ["signoff/sinopia_dbc.limits.toml", "signoff/power_sources.toml", "signoff/sinopia_dbc.common.toml"]
design = "design.json"
patience = 2

# The folders of the netlist and the layout that a run judges (-D synth=... -D flow=...)
[vars]
synth = "build/synth"
flow = "build/flow"

[files]
synth = "$synth/sinopia_dbc.v"
def = "$flow/sinopia_dbc.def"
gds = "$flow/sinopia_dbc.gds"
