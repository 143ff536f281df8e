# Optimization settings

# Keep the reset gates and rebuild logic only from its own cones, so that the placed netlist stays easy to
# prove against the RTL.
set_opt_config -keep_reset_gates 1 -keep_cones 1
