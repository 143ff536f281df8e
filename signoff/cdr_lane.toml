include = "signoff/cdr_lane.limits.toml"
design = "designs/cdr_lane.json"

[files]
synth = "build/cdr_lane/1_synth.v"
def = "build/cdr_lane/final.def"
gds = "build/cdr_lane/final.gds"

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
input_ns = [0.0, 5.7]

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
output_ns = [0.0, 4.0]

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
from = ["u_ring.u_held.g_group[*].stored", "u_ring.held_idle_restart"]
reason = "status held from capture to the next request, loaded on the ring side by the synchronized acknowledge"

# Targets of release 2.0, beside the locked ones
[timing]
max_slew_ns = 1.0

[[goal]]
figure = "die_area_um2"
max = 360000

# Faults of the release 1.1 lane changes, each of which make eco-loss must refuse
[[fault]]
patch = "tests/faults/eco_hold_removed.patch"
command = "make eco-loss"
says = "FREQUENCY moved from"

# No restart after 256 idle words
[[fault]]
patch = "tests/faults/eco_restart_removed.patch"
command = "make eco-loss"
says = "the centre 7884 expected"

# The transition flag stuck at 1
[[fault]]
patch = "tests/faults/eco_transitions_stuck.patch"
command = "make eco-loss"
says = "FREQUENCY moved from"

# Faults of the release 1.2 idle restart, each of which make mo-idle must refuse

# A clear of bit 3 that never acts
[[fault]]
patch = "tests/faults/mo_clear_not_applied.patch"
command = "make mo-idle"
says = "after a clear of bit 3 that followed the loss, bit 3 clear expected"

# The clear winning over a set in the same ring cycle
[[fault]]
patch = "tests/faults/mo_clear_wins.patch"
command = "make mo-idle"
says = "clears at 0 of 6 snapshot phases returned bit 3 set"

# The collected restart not cleared at a status capture
[[fault]]
patch = "tests/faults/mo_collected_kept.patch"
command = "make mo-idle"
says = "400 cycles after a clear that followed the loss, bit 3 set again"

# The held restart loaded in every cycle instead of at a capture
[[fault]]
patch = "tests/faults/mo_held_every_cycle.patch"
command = "make mo-idle"
says = "never read idle_restart over loss"

# Bit 3 read back as bit 4
[[fault]]
patch = "tests/faults/mo_read_bit4.patch"
command = "make mo-idle"
says = "never read idle_restart over a loss of 300 cycles"

# The restart flagged from word 128
[[fault]]
patch = "tests/faults/mo_restart_word128.patch"
command = "make mo-idle"
says = "cycles after the stop of a loss of 200 cycles, shorter than 256"

# Bit 3 kept through a ring reset
[[fault]]
patch = "tests/faults/mo_ring_reset_kept.patch"
command = "make mo-idle"
says = "LANE_STICKY after a ring reset with idle_restart set reads 08, expected 00"
