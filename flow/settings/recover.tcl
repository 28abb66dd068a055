# Power recovery on the routed layout

# Setup slack that sizing may spend down to, and the least that the stage
# accepts on extracted wires in every mode at ss (sign-off reads up to 50 ps
# apart from the flow)
set ::env(RECOVER_SETUP_MARGIN) 1.20
set ::env(RECOVER_SETUP_FLOOR) 1.15

# Hold at ff: the margin that a hold repair aims for, and the least accepted
set ::env(RECOVER_HOLD_MARGIN) 0.05
set ::env(RECOVER_HOLD_FLOOR) 0.0

# A repeater goes when the slack through it is at least this much at ss
# (setup) and at ff (hold), in ns
set ::env(RECOVER_BUFFER_SETUP_SLACK) 2.5
set ::env(RECOVER_BUFFER_HOLD_SLACK) 0.25

# Widest span (x plus y) of the driver and loads that a removed repeater
# leaves on one net, in um
set ::env(RECOVER_BUFFER_SPAN) 60

# Slew limit of the stage's checks, in ns: the SDC's, since the stage now
# reads the same extraction as sign-off
set ::env(RECOVER_MAX_SLEW) 0.5

# Rounds of edits and routing at most, the first included
set ::env(RECOVER_ROUNDS) 6

# Repeater removal after sizing, 1 or 0
set ::env(RECOVER_REPEATERS) 1

# Worst paths per group under the margins whose resized cells a mend takes back
set ::env(RECOVER_MEND_PATHS) 200

# Buffer behind a driver that breaks a limit at its largest drive
set ::env(RECOVER_BUFFER_CELL) sky130_fd_sc_hd__buf_4
