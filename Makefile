# Malchin-CDR receive core

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/cdr_lane.mk

.PHONY: model ci bench-rx bench-lane early-rx

# Reference model
model:
	python3 model/run_model.py

# Sign-off checks of the sources
bench-rx:
	signoff run signoff/cdr_rx.toml --only lock,design,bench --out build/signoff/cdr_rx.bench

bench-lane:
	signoff run signoff/cdr_lane.toml --only lock,design,bench --out build/signoff/cdr_lane.bench

# Continuous integration
ci: bench-rx bench-lane lane-ci lane-early
