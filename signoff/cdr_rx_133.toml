include = ["signoff/cdr_rx.limits.toml", "signoff/cdr_rx.common.toml"]

# The 133.33 MHz grade of the same layout
# Release 3.0 is signed off at 6.667 ns and serves the 7.5 ns grade unchanged. This configuration times
# both modes with core_clk at 7.5 ns, and make rx-grade-timing runs its timing checks.
[[mode]]
name = "func"
sdc = ["constraints/cdr_rx_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/cdr_rx_shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "$lane_views/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane_slow.lib", typical = "$lane_views/cdr_lane_typ.lib", fast = "$lane_views/cdr_lane_fast.lib" }
report = "build/signoff/cdr_lane/report.json"
