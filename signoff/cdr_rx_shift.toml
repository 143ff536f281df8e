include = ["signoff/cdr_rx.limits.toml", "signoff/cdr_rx.common.toml"]

# Shift mode with the lanes' shift-mode views
# The command takes a block's Liberty for each corner, not for each mode, so the main configuration times
# both modes with the lanes' functional views. This one times the shift mode alone with the views that the
# lane writes from its shift constraints. make rx-shift-timing runs its timing checks.
[[mode]]
name = "shift"
sdc = ["constraints/cdr_rx_shift.sdc"]

[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "$lane_views/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane_shift_slow.lib", typical = "$lane_views/cdr_lane_shift_typ.lib", fast = "$lane_views/cdr_lane_shift_fast.lib" }
report = "build/signoff/cdr_lane/report.json"
