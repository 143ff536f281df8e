include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]

# The 133.33 MHz grade of the same layout
# Release 3.0 is signed off at 6.667 ns and serves the 7.5 ns grade unchanged. This configuration times
# both modes with core_clk at 7.5 ns, and make lane-grade-timing runs its timing checks.
[[mode]]
name = "func"
sdc = ["constraints/cdr_lane_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane_shift.sdc"]
vars = { CORE_PERIOD = "7.5" }
