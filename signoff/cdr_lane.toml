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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
