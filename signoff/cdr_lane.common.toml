# Lane partition: the parts shared by its sign-off configurations
design = "designs/cdr_lane.json"

[files]
synth = "build/cdr_lane/1_synth.v"
def = "build/cdr_lane/final.def"
gds = "build/cdr_lane/final.gds"

# The SRAM of the top's deskew buffer, which the bench of the lane simulates
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane takes its resets already synchronized from the top and has no test mux, so test_mode stays unconnected; the port keeps the lane's test controls equal to the top's"

# Port budgets from the top's floorplan and its measured share in the four placements
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["sample_in"]
modes = ["func"]
input_ns = [2.0, 5.5]

# The top's hold latches open at the falling edge, 20 ns into the shift clock's cycle
[[timing.port]]
name = ["sample_in"]
modes = ["shift"]
input_ns = [2.0, 24.0]

[[timing.port]]
name = ["sym_*"]
output_ns = [-0.1, 5.0]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["ring_rst_n", "ring_data_in", "ring_frame_in", "lane_id"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_data_out", "ring_frame_out"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [-0.1, 4.0]

[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 20.0]

# Shift-mode budgets
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Register ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_ack", "u_ring.config_request", "u_ring.reload_ask", "u_ring.status_ack", "u_ring.status_request"]
reason = "handshake flags between the ring and core sides, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
to = ["u_ring.u_core_config.g_group[*].stored"]
reason = "configuration held without a reset from its start to the acknowledge, so a ring reset leaves it whole, loaded on the core side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_held.g_group[*].stored", "u_ring.held_idle_restart"]
reason = "status held without a reset from capture to the next request, so a core reset leaves it whole, loaded on the ring side by the synchronized acknowledge"

# Transition bound of release 2.0 and later
[timing]
max_slew_ns = 1.0
