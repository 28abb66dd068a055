# Timing ECO on the routed layout

# Setup slack at ss that every endpoint must keep: the guard for a metal-only
# fix on the spares, and the hold margin at ff
set ::env(ECO_SETUP_GUARD) 1.1
set ::env(ECO_HOLD_MARGIN) 0.02
