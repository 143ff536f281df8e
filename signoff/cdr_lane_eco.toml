include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane_eco.frozen.toml"]
design = "designs/cdr_lane_eco.json"

[files]
synth = "build/eco/cdr_lane/1_synth.v"
def = "build/cdr_lane_eco/final.def"
gds = "build/cdr_lane_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane_shift.sdc"]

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
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["sym_*"]
output_ns = [0.0, 5.0]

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
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 3.4]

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
reason = "configuration held from request to acknowledge, loaded on the core side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_held.g_group[*].stored"]
reason = "status held from capture to the next request, loaded on the ring side by the synchronized acknowledge"

# The released layout, which the ECO keeps but for the patched cones
# The exceptions are the new transitions and idle count flops and the spare flops, which add clock tree
# sinks, and the released gates of the ramp_q and frequency_q cones that the patch left without loads
# and swept. The exception list and the bounds on the ECO's changes are written from the patch stage's
# reports into signoff/cdr_lane_eco.frozen.toml by make lane-eco-frozen, and make lane-eco-frozen-check
# fails where that file is stale.
[frozen]
start = "build/cdr_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 ECO: new flops u_vote.transitions and u_filter.idle_words, their clock buffers eco_clkbuf*, spare cells spare_*, and the swept gates of the released ramp_q and frequency_q cones"

# Faults in the release 1.1 logic, each of which the project's own runs must refuse
# The patched copy is made afresh before the fault is planted in it, because a copy made before the
# fault's patch would be rebuilt over it.

# No hold in words without transitions
[[fault]]
patch = "tests/faults/eco_hold_removed.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_hold_removed.patch"
command = "make eco-loss"
says = "FREQUENCY moved from"

# No restart after 256 idle words
[[fault]]
patch = "tests/faults/eco_restart_removed.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_restart_removed.patch"
command = "make eco-loss"
says = "the centre 7884 expected"

# The transition flag stuck at 1
[[fault]]
patch = "tests/faults/eco_transitions_stuck.patch"
build = "rm -f build/eco/source/applied && make eco-source && patch -p1 --batch --forward -i tests/faults/eco_transitions_stuck.patch"
command = "make eco-loss"
says = "FREQUENCY moved from"
