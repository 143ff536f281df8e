include = "signoff/cdr_rx.limits.toml"
design = "designs/cdr_rx_eco.json"

[vars]
lane_views = "build/cdr_lane_eco/corner_views/cdr_lane/views"

# The lanes' timing views carry the lane's 5% derates, so the top times them at 1.0
[timing]
depth_derates = "the cdr_lane timing views are written with the lane's own 5% early and late derates in every arc, setup and hold checks included, so the top SDC sets the lane cells' cell-delay derate to 1.0 and each derate is applied once"

# Functional budgets of the scan ports, and the shift-mode budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["sample_l*"]
modes = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_data_*", "ring_frame_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[files]
synth = "build/eco/cdr_rx/1_synth.v"
def = "build/cdr_rx_eco/final.def"
gds = "build/cdr_rx_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_rx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "$lane_views/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane_slow.lib", typical = "$lane_views/cdr_lane_typ.lib", fast = "$lane_views/cdr_lane_fast.lib" }
report = "build/signoff/cdr_lane_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset port, taken only by the first stage of its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous ring reset port, taken only by the first stage of its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_root.copy_ack", "u_ring_root.copy_req", "u_ring_root.loaded", "u_ring_root.snap_ack", "u_ring_root.snap_req"]
reason = "request, acknowledge and loaded flags of the register copy and snapshot handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.u_copy_hold.g_group[*].stored"]
to = ["u_ring_root.align_restart", "u_ring_root.u_core_settings.g_group[*].stored"]
reason = "register set held on the ring side from request to acknowledge, loaded on the core side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.u_core_snapshot.g_group[*].stored"]
to = ["u_ring_root.u_ring_status.g_group[*].stored"]
reason = "status snapshot held on the core side from capture to the next request, loaded on the ring side by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.u_sticky_snapshot.g_group[*].stored"]
to = ["u_ring_root.fill_over", "u_ring_root.reg_rdata", "u_ring_root.top_sticky"]
reason = "sticky event snapshot held on the core side from capture to the next request, taken on the ring side by the synchronized acknowledge"

# The released layout, which the ECO keeps but for the patched cones
# The exceptions are the new registers and the spare flops, which add clock tree sinks, and the released
# gates of the found and ev_deskew_overflow inputs that the patch left without loads and swept. The patch
# stage lists the swept gates in build/cdr_rx_eco/reports/2_1_patch.cells.rpt.
[frozen]
start = "build/cdr_rx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 ECO: new registers of the lead check (after_marker in each deskew lane, after_marker_q, look_q, newest_q, all_hit_q, beyond_q, look_seq_q, decided, decided_seq, refused_lanes), their clock buffers eco_clkbuf*, spare cells spare_*, and the swept gates of the released found and ev_deskew_overflow cones"
except = [
  "g_deskew*.u_deskew.after_marker*",
  "u_align.after_marker_q*",
  "u_align.decided*",
  "u_align.refused_lanes*",
  "u_align.look_q*",
  "u_align.newest_q*",
  "u_align.all_hit_q*",
  "u_align.beyond_q*",
  "u_align.look_seq_q*",
  "spare_*",
  "eco_clkbuf*",
  "u_align._3072_", "u_align._3073_", "u_align._3074_", "u_align._3075_", "u_align._3334_", "u_align._1979_",
  "u_align._3323_", "u_align._3328_", "u_align._3333_", "u_align._1808_", "u_align._1969_", "u_align._1973_",
  "u_align._1978_", "u_align._3319_", "u_align._3321_", "u_align._3322_", "u_align._3324_", "u_align._3325_",
  "u_align._3326_", "u_align._3327_", "u_align._3329_", "u_align._3330_", "u_align._3331_", "u_align._3332_",
  "u_align._1965_", "u_align._1967_", "u_align._1968_", "u_align._1975_", "u_align._2072_", "u_align._3315_",
  "u_align._3320_",
]

# Bounds on the ECO's changes
# Added: the 810 gates of the changed cones in the patched synthesis, the 108 new registers and their 18
# clock buffers, the 219 cells of the new logic's repair and 96 spares (12 groups of 5 gates, a flop and 2
# tie cells). Removed: the 62 gates of the same cones in the released layout. No start cell may move.
[[goal]]
figure = "cells_added"
max = 1251

[[goal]]
figure = "cells_removed"
max = 62

[[goal]]
figure = "cells_moved"
max = 0
