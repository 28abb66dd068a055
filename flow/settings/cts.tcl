# Clock tree and timing repair

set ::env(CTS_BUF_LIST) {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set ::env(CTS_ROOT_BUF) sky130_fd_sc_hd__clkbuf_8
# Leaf clusters: at most 24 registers, the fanout limit that power recovery
# mends (with 40, it stacked six buffers ahead of a leaf of 25), over up to 200 um
set ::env(CTS_CLUSTER_SIZE) 24
set ::env(CTS_CLUSTER_DIAMETER) 200
set ::env(CTS_BUF_DISTANCE) 600
set ::env(CTS_CAP_DERATE) 1.0

# Slew at the register clock pins at ss: sign-off's 150 ps at tt times the
# clock buffers' lowest ss/tt transition ratio for input slews up to 0.3 ns,
# 1.549, less 15% for the builder's wire estimate, is 0.197 ns
# (scripts/clock_slew_target.py).
set ::env(CTS_MAX_SLEW) 0.19

# Trunk of clk: an H-tree of taps over the logic band, fed from the port
# Inverters: clkinv_8 drives 150 fF in 0.35 ns at ss, where clkbuf_8 takes 0.58 ns.
set ::env(CLOCK_TRUNK_CELL) sky130_fd_sc_hd__clkinv_8
set ::env(CLOCK_PORT_BUFFER) sky130_fd_sc_hd__clkbuf_8
set ::env(CLOCK_TRUNK_COLUMNS) 8
set ::env(CLOCK_TRUNK_ROWS) 2

# Clock gates with more flip-flops than this hang two inverters above their tap
set ::env(CLOCK_GATE_LARGE) 100
set ::env(CLOCK_GATE_CELL) sky130_fd_sc_hd__sdlclkp_4

# Slew at a tree's first level (ns at ss, placement estimate) up to which the
# builder's root buffer is taken out and its driver drives that level
set ::env(CLOCK_ROOT_SLEW) 0.25

# Balancing buffers at the roots of the builder's trees, and the delay of
# one at ss with a light load and the late derate (ns)
set ::env(CLOCK_PAD_BUFFER) sky130_fd_sc_hd__clkbuf_4
set ::env(CLOCK_PAD_STEP) 0.41

# Fine balancing: pad sizes tried, and how early a tree or an SRAM clock pin
# may stay against the latest tree (ns)
set ::env(CLOCK_FINE_BUFFERS) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
set ::env(CLOCK_FINE_TOLERANCE) 0.08

# Longest trunk run between two buffers, in um
set ::env(CLOCK_TRUNK_SPAN) 1000

# A speed grade's exploration can aim repair at its spare-fix guard (GRADE_SETUP_MARGIN), in a layout folder of its own
set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(GRADE_SETUP_MARGIN)] ? $::env(GRADE_SETUP_MARGIN) : 0.05}]
set ::env(TNS_END_PERCENT) 100
set ::env(HOLD_SLACK_MARGIN) 0.10
set ::env(HOLD_BUFFER_PERCENT) 8
