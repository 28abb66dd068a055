# Reset trees behind the scan bypass muxes (speed grade only, RESET_TREE=1)

# Ports whose bypass mux gets a tree of its own
set ::env(RESET_TREE_PORTS) {rst_n reg_rst_n}

# Asynchronous pins of the registers; every other sink of a reset is a data
# sink (clock gate enables and logic that takes the reset as data) and gets
# a tree of its own from the root, ahead of the registers' tree
set ::env(RESET_TREE_ASYNC_PINS) {RESET_B SET_B}

# Stages are inverters, since clkinv_8 drives 100 fF in 0.21 ns at ss where
# buf_8 takes 0.35 ns. A run into a part of a tree whose leaves would mostly
# get the wrong polarity starts with a buffer, and any other such leaf ends
# on one.
set ::env(RESET_TREE_CELL) sky130_fd_sc_hd__clkinv_8
set ::env(RESET_TREE_BUFFER) sky130_fd_sc_hd__buf_8
set ::env(RESET_TREE_PORT_BUFFER) sky130_fd_sc_hd__buf_8

# The gate that takes a reset term at a clock gate's enable pin: the enable
# on A_N and the reset, active low, on B, whose path through the cell takes
# 0.3 ns at ss where or2_2 takes 0.7 ns
set ::env(RESET_TREE_ENABLE_CELL) sky130_fd_sc_hd__nand2b_4

# Longest run between two stages, in um: about 110 fF of wire, which keeps
# the slew of a clkinv_8 near 0.3 ns at ss
set ::env(RESET_TREE_SPAN) 600

# A leaf drives at most this many sinks over at most this half-perimeter
# (um). The registers with a reset lie about one in 2,000 um2 over the
# core, so 16 of them span about 360 um.
set ::env(RESET_TREE_LEAF_SINKS) 16
set ::env(RESET_TREE_LEAF_SPAN) 500

# Branches of a node above the leaves
set ::env(RESET_TREE_BRANCHES) 4
