include = ["signoff/cdr_rx.limits.toml", "signoff/cdr_rx_eco.frozen.toml"]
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
# gates of the found and ev_deskew_overflow inputs that the patch left without loads and swept. The
# exception list and the bounds on the ECO's changes are written from the patch stage's reports into
# signoff/cdr_rx_eco.frozen.toml by make rx-eco-frozen, and make rx-eco-frozen-check fails where that file
# is stale.
[frozen]
start = "build/cdr_rx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 ECO: new registers of the lead check (after_marker in each deskew lane, after_marker_q, look_q, newest_q, all_hit_q, beyond_q, look_seq_q, decided, decided_seq, refused_lanes), their clock buffers eco_clkbuf*, spare cells spare_*, and the swept gates of the released found and ev_deskew_overflow cones"

# Faults in the release 1.1 logic, each of which the project's own runs must refuse
# The patched copy is made afresh before the fault is planted in it, because a copy made before the
# fault's patch would be rebuilt over it.

# The lead limit lowered to 464
[[fault]]
patch = "tests/faults/eco_lead_limit_464.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_lead_limit_464.patch"
command = "make eco-lead"
says = "an alignment start expected"

# A lead of exactly 480 refused
[[fault]]
patch = "tests/faults/eco_lead_limit_reached.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_lead_limit_reached.patch"
command = "make eco-lead"
says = "an alignment start expected"

# No match on lane 0's older record
[[fault]]
patch = "tests/faults/eco_older_match_removed.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_older_match_removed.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# Lanes matched on their older record counted like the others
[[fault]]
patch = "tests/faults/eco_older_counted.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_older_counted.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# Lanes matched on their older record not refused
[[fault]]
patch = "tests/faults/eco_older_count_removed.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_older_count_removed.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# A decision in every cycle instead of once per marker
[[fault]]
patch = "tests/faults/eco_decide_every_cycle.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_decide_every_cycle.patch"
command = "make eco-lead"
says = "alignment starts with no decision due"

# The alignment entered whatever the leads
[[fault]]
patch = "tests/faults/eco_entry_unchecked.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_entry_unchecked.patch"
command = "make eco-lead"
says = "alignment starts, none expected"

# No status on a refusal
[[fault]]
patch = "tests/faults/eco_status_not_raised.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_status_not_raised.patch"
command = "make eco-lead"
says = "answered with deskew_overflow on lanes 0000 and 0 alignment starts"

# The strip count wrapping at 512
[[fault]]
patch = "tests/faults/eco_count_wrap_512.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_count_wrap_512.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# The strip count starting at 0 after a marker in the first slot
[[fault]]
patch = "tests/faults/eco_count_start_zero.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_count_start_zero.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# The lead limit of 468 from before the review, which refused the accepted skew after a lagging lane's loss
[[fault]]
patch = "tests/faults/eco_lead_limit_468.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_lead_limit_468.patch"
command = "make eco-review"
says = "deskew_overflow at a lead of 464"
