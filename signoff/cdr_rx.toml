include = "signoff/cdr_rx.limits.toml"
design = "designs/cdr_rx.json"

[vars]
lane_views = "build/corner_views/cdr_lane/views"

# The lanes' timing views carry the lane's 5% derates, so the top times them at 1.0
[timing]
max_slew_ns = 1.0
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
synth = "build/cdr_rx/synth/cdr_rx.v"
def = "build/cdr_rx/final.def"
gds = "build/cdr_rx/final.gds"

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
report = "build/signoff/cdr_lane/report.json"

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

# Targets of release 2.0, beside the locked ones
[[goal]]
figure = "die_area_um2"
max = 3520000

[[goal]]
figure = "power_mw"
max = 64.5

# Faults of the release 1.1 alignment changes

# The lead limit lowered to 464
[[fault]]
patch = "tests/faults/eco_lead_limit_464.patch"
command = "make eco-lead"
says = "an alignment start expected"

# A lead of exactly 480 refused
[[fault]]
patch = "tests/faults/eco_lead_limit_reached.patch"
command = "make eco-lead"
says = "an alignment start expected"

# No match on lane 0's older record
[[fault]]
patch = "tests/faults/eco_older_match_removed.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# Lanes matched on their older record counted like the others
[[fault]]
patch = "tests/faults/eco_older_counted.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# Lanes matched on their older record not refused
[[fault]]
patch = "tests/faults/eco_older_count_removed.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# A decision in every cycle instead of once per marker
[[fault]]
patch = "tests/faults/seq_eco_decide_every_cycle.patch"
command = "make eco-lead"
says = "alignment starts with no decision due"

# The alignment entered whatever the leads
[[fault]]
patch = "tests/faults/seq_eco_entry_unchecked.patch"
command = "make eco-lead"
says = "alignment starts, none expected"

# No status on a refusal
[[fault]]
patch = "tests/faults/eco_status_not_raised.patch"
command = "make eco-lead"
says = "answered with deskew_overflow on lanes 0000 and 0 alignment starts"

# The strip count wrapping at 512
[[fault]]
patch = "tests/faults/eco_count_wrap_512.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# The strip count starting at 0 after a marker in the first slot
[[fault]]
patch = "tests/faults/eco_count_start_zero.patch"
command = "make eco-lead"
says = "answered with deskew_overflow"

# The lead limit of 468 from before the review, which refused the accepted skew after a lagging lane's loss
[[fault]]
patch = "tests/faults/eco_lead_limit_468.patch"
command = "make eco-review"
says = "deskew_overflow at a lead of 464"

# Faults of the release 1.3 pairing

# A lane taken as paired when its two numbers differ at all
[[fault]]
patch = "tests/faults/seq_pair_any_difference.patch"
command = "make seq-runs"
says = "symbols given as valid that are not the sent symbols of their lane and position"

# Only lane 0's pair checked
[[fault]]
patch = "tests/faults/seq_pair_lane0_only.patch"
command = "make seq-runs"
says = "symbols given as valid that are not the sent symbols of their lane and position"

# One paired lane enough for a decision
[[fault]]
patch = "tests/faults/seq_pair_any_lane.patch"
command = "make seq-runs"
says = "symbols given as valid that are not the sent symbols of their lane and position"

# An alignment entered while some lane is not paired
[[fault]]
patch = "tests/faults/seq_found_unpaired.patch"
command = "make seq-runs"
says = "symbols given as valid that are not the sent symbols of their lane and position"

# A refusal while some lane is not paired
[[fault]]
patch = "tests/faults/seq_refuse_unpaired.patch"
command = "make seq-runs"
says = "on lanes within the accepted skew"

# A look that does not wait for a pending sequence number
[[fault]]
patch = "tests/faults/seq_due_ignored.patch"
command = "make seq-runs"
says = "marker intervals without deskew_overflow on lane 1 alone"
