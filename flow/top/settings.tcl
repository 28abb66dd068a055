# Trial top: the block's kit and corners, with the top's own floorplan, grid and stages

set ::env(DESIGN_NAME) sinopia_trial_top
set ::env(BLOCK_NAME) sinopia_dbc
set ::env(BLOCK_INSTANCE) u_dbc
set ::env(MACRO_NAMES) {}

# Block views by corner of the flow
set ::env(BLOCK_LIB_ss) $::env(BLOCK_VIEWS)/sinopia_dbc__ss_100C_1v60.lib
set ::env(BLOCK_LIB_ff) $::env(BLOCK_VIEWS)/sinopia_dbc__ff_n40C_1v95.lib
set ::env(BLOCK_LEF) $::env(BLOCK_VIEWS)/sinopia_dbc.lef
set ::env(BLOCK_GDS) $::env(BLOCK_VIEWS)/sinopia_dbc.gds

# Extraction rules of the typical corner, which only flat timing reads
set ::env(RCX_RULES_tt) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Floorplan
# Ring of rows round the block, in um, as whole sites and rows (doc/trial_top.rst)
set ::env(RING_X) 100.74
set ::env(RING_Y) 100.64
# Die edge to core: room for the pins and the grid's feed ends
set ::env(CORE_MARGIN_X) 10.12
set ::env(CORE_MARGIN_Y) 10.88
# Hard keep-out round the block for rows and cells
set ::env(BLOCK_HALO) 4.6
set ::env(ROW_MIN_WIDTH) 14
set ::env(TIE_SEPARATION) 1
# Layer of the top's own scan pins on the south edge
set ::env(IO_PLACER_V) met2

# Grid: straps on the block's own pitches and lines, so that each meets a block strap end on
# to its edge
set ::env(TAPCELL_DISTANCE) 14
set ::env(PDN_RAIL_WIDTH) 0.48
set ::env(PDN_MET4_WIDTH) 1.6
set ::env(PDN_MET4_PITCH) 90.0
set ::env(PDN_MET5_WIDTH) 3.2
set ::env(PDN_MET5_PITCH) 180.0

# Port buffers drive one stage register each, or a port from one: the
# smallest buffer serves, and its delay is part of what input hold needs
set ::env(PORT_BUFFER) sky130_fd_sc_hd__buf_1

# Placement
set ::env(PLACE_DENSITY) 0.30
set ::env(PLACE_SEED) 1
set ::env(MAX_FANOUT) 24
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 20

# Scan: chain 9 on clk and chain 10 on reg_clk
set ::env(SCAN_FIRST_CHAIN) 9
set ::env(SCAN_CLOCKS) {clk 1}
set ::env(SCAN_SPARE_CLOCK) reg_clk
set ::env(SCAN_COLUMN_WIDTH) 40

# Clock tree
# The block's mean register arrival behind each clock pin at ss, as flat
# timing of the top measures it (make flat-timing, clock tables). The stage
# registers aim at the pin's arrival plus this.
set ::env(BLOCK_CLOCK_INSERTION) {clk 4.042 reg_clk 0.916}
# Stage register groups by clock, each with a root of its own
set ::env(CLOCK_GROUPS) {
    clk receiver u_receiver.*
    clk formatter u_formatter.*
    reg_clk host u_host.*
}
set ::env(CLOCK_PORT_BUFFER) sky130_fd_sc_hd__clkbuf_8
set ::env(CLOCK_ROOT_BUFFER) sky130_fd_sc_hd__clkbuf_8
# Inverters of the way round the block to a far group, and their spacing in
# um: clkinv_8 drives 150 fF in 0.35 ns at ss, where clkbuf_8 takes 0.58 ns
set ::env(CLOCK_CHAIN_INVERTER) sky130_fd_sc_hd__clkinv_8
set ::env(CLOCK_CHAIN_SPACING) 600
# Delay steps at a group's root, and how close a group's mean must come to its aim (ns)
set ::env(CLOCK_PAD_BUFFER) sky130_fd_sc_hd__clkbuf_2
# Ahead of the block's clock pins, whose load is too much for the small pad
set ::env(CLOCK_BLOCK_PAD_BUFFER) sky130_fd_sc_hd__clkbuf_8
set ::env(CLOCK_TOLERANCE) 0.10
# The constraints' late derate, to take arrivals midway between early and late
set ::env(CLOCK_LATE_DERATE) 1.05
# One clkbuf_2 pad on the routed top at ss, late derate included (ns)
set ::env(CLOCK_PAD_STEP) 0.17
set ::env(CTS_BUF_LIST) {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set ::env(CTS_ROOT_BUF) sky130_fd_sc_hd__clkbuf_8
set ::env(CTS_CLUSTER_SIZE) 24
set ::env(CTS_CLUSTER_DIAMETER) 150
set ::env(CTS_MAX_SLEW) 0.19

# Repair
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.0
# Below 0 at global route, since the router pads every narrow end there for a
# share of the whole area, the block's included
set ::env(HOLD_SLACK_MARGIN_ROUTED) 0.0
# On the extracted routed top: rounds of the fix and its hold aim
set ::env(ECO_ROUNDS) 3
set ::env(HOLD_SLACK_MARGIN_ECO) 0.005
set ::env(ECO_SLEW_MARGIN) 10
set ::env(HOLD_BARRED_BUFFERS) {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__clkbuf_4 */sky130_fd_sc_hd__clkbuf_8
    */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__buf_4 */sky130_fd_sc_hd__buf_6 */sky130_fd_sc_hd__buf_8}
set ::env(HOLD_BUFFER_PERCENT) 8
# Rounds of one hold buffer on each input port that misses, and its cell
set ::env(HOLD_INPUT_ROUNDS) 6
set ::env(HOLD_INPUT_BUFFER) sky130_fd_sc_hd__buf_1

# Routing
set ::env(ROUTING_LAYER_ADJUSTMENTS) {met1 0.30 met2 0.25 met3 0.15 met4 0.10}
set ::env(GRT_CONGESTION_ITERATIONS) 50
set ::env(DIODE_CELL) sky130_fd_sc_hd__diode_2
set ::env(ANTENNA_RATIO_MARGIN) 30
set ::env(DETAILED_ROUTE_END_ITERATION) 64
set ::env(ROUTE_SEED) 1
