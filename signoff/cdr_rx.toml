include = ["signoff/cdr_rx.limits.toml", "signoff/cdr_rx.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/cdr_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_rx_shift.sdc"]

[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "$lane_views/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane_slow.lib", typical = "$lane_views/cdr_lane_typ.lib", fast = "$lane_views/cdr_lane_fast.lib" }
report = "build/signoff/cdr_lane/report.json"

# Workload at the 150 MHz grade
# The bench runs at 7.5 ns, where its ring transactions fit the cycles that it allows, and the workload
# gives the activity at the 6.667 ns that the constraints sign off.
[power]
workload = "+test=workload +period_ns=6.667"

# Targets of release 3.0, beside the locked ones
[[goal]]
figure = "die_area_um2"
max = 3520000

[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "period_ns"
max = 6.667

# Fault of the release 3.0 sample capture, which make latency-exact must refuse

# The hold latches transparent while core_clk is high, a cycle late
[[fault]]
patch = "tests/faults/sample_latch_high.patch"
command = "make latency-exact"
says = "the specification's 5 and 11 expected"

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
