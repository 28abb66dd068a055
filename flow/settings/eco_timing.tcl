# Timing ECO on the routed layout

# Setup slack at ss that every endpoint must keep: the guard for a metal-only
# fix on the spares, and the hold margin at ff
set ::env(ECO_SETUP_GUARD) 1.1
set ::env(ECO_HOLD_MARGIN) 0.02

# Slew at register clock pins at ss (ns): sign-off's 150 ps at tt times
# 1.485, the ss/tt ratio that the extracted clock leaves showed, less 3.5%
set ::env(ECO_CLOCK_SLEW) 0.215

# Slew margin of the second round's repair, in percent of the limit
set ::env(ECO_SLEW_MARGIN) 5
