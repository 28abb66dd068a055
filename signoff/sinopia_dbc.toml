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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sinopia_dbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sinopia_dbc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sinopia_dbc.sdc"]

# Power recovery of release 1.3: logic power at most 85% of release 1.2's
# (123.789 mW less 72.034 mW of SRAMs, 51.755 mW, in run pw0), over the
# whole workload of that run
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 43.99

[[goal]]
figure = "workload_ns"
min = 4574067
max = 4574068
