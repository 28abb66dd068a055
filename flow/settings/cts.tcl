# Clock tree and timing repair

set ::env(CTS_BUF_LIST) {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set ::env(CTS_ROOT_BUF) sky130_fd_sc_hd__clkbuf_8
set ::env(CTS_CLUSTER_SIZE) 30
set ::env(CTS_CLUSTER_DIAMETER) 60

# Slew at the register clock pins at the slow corner (ns). Sign-off allows
# 150 ps at the typical corner, which the tree here does not see.
set ::env(CTS_MAX_SLEW) 0.15

# The skew is left unbounded on purpose. With -max_skew the builder delayed
# every branch to match those behind the clock gates, 24 to 33 levels deep,
# and a latency of 8.4 ns at ss left the resets' 12.24 ns bound, which counts
# from the mean clock arrival, 2.1 ns short.

set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(TNS_END_PERCENT) 100
set ::env(HOLD_SLACK_MARGIN) 0.10
set ::env(HOLD_BUFFER_PERCENT) 8
