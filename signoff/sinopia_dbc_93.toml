include = ["signoff/sinopia_dbc_93.limits.toml", "signoff/power_sources.toml", "signoff/sinopia_dbc.common.toml"]
design = "designs/sinopia_dbc_93.json"
patience = 2

# The grade's own netlist and layout folders (-D synth=... -D flow=...)
[vars]
synth = "build/grade93/synth"
flow = "build/grade93/flow"

[files]
synth = "$synth/sinopia_dbc.v"
def = "$flow/sinopia_dbc.def"
gds = "$flow/sinopia_dbc.gds"

# Modes, at the grade's period and budgets
[[mode]]
name = "func"
sdc = ["constraints/sinopia_dbc_93.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sinopia_dbc_93.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sinopia_dbc_93.sdc"]
