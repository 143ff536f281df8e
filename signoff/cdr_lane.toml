include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/cdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane_shift.sdc"]

# Workload at the 150 MHz grade
# The bench runs at 7.5 ns, where its ring transactions fit the cycles that it allows, and the workload
# gives the activity at the 6.667 ns that the constraints sign off.
[power]
workload = "+test=workload +period_ns=6.667"

# Targets of release 3.0, beside the locked ones
[[goal]]
figure = "period_ns"
max = 6.667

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
