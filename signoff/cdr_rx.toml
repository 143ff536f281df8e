include = "signoff/cdr_rx.limits.toml"
design = "designs/cdr_rx.json"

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
lef = "build/cdr_lane/views/cdr_lane.lef"
gds = "build/cdr_lane/views/cdr_lane.gds"
lib = { slow = "build/cdr_lane/views/cdr_lane_slow.lib", typical = "build/cdr_lane/views/cdr_lane_typ.lib", fast = "build/cdr_lane/views/cdr_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
