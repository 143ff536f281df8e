# Receive core top: the parts shared by its sign-off configurations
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
input_ns = [0.0, 2.0]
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

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Hold latches of the samples
[[allow]]
what = "latch"
names = ["u_hold*"]
reason = "each sample pin has a latch that is transparent while core_clk is low, on a short branch of the clock from the port, which closes far ahead of the lanes' registers and passes each word to them half a cycle after the rising edge, so the lanes' sample paths need no hold delay"

[[timing.offset]]
name = ["u_hold*"]
reason = "the sample hold latches are clocked from the core_clk port ahead of the tree, for pin timing at the sample inputs; the lanes' registers take their words at the mean arrival"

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
reason = "register set held on the ring side without a reset from its start to the acknowledge, so a ring reset leaves it whole, loaded on the core side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.u_core_snapshot.g_group[*].stored"]
to = ["u_ring_root.u_ring_status.g_group[*].stored"]
reason = "status snapshot held on the core side without a reset from capture to the next request, so a core reset leaves it whole, loaded on the ring side by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.u_sticky_snapshot.g_group[*].stored"]
to = ["u_ring_root.fill_over", "u_ring_root.reg_rdata", "u_ring_root.top_sticky"]
reason = "sticky event snapshot held on the core side without a reset from capture to the next request, so a core reset leaves it whole, taken on the ring side by the synchronized acknowledge"

