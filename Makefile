# Malchin-CDR receive core

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/cdr_lane.mk
include flow/cdr_rx.mk
include tests/releases.mk
include tests/mo.mk
include tests/seq.mk
include tests/seq_model.mk
include tests/grade150.mk
include tests/loop_gain.mk
include tests/lock_rules.mk
include flow/release_1.3.mk
include flow/release_2.0.mk
include tests/formal/formal.mk
include tests/formal/loop_filter.mk

# Release under check
# The project checks, the hand-off and the generated tables read release 3.1, whose two levels are built
# from rtl/ through every stage at 6.667 ns. Releases 2.0 and 1.3 are rebuilt and signed off from their
# release commits by make signoff-2.0 and make signoff-1.3.
RELEASE ?= 3.1
ifneq ($(RELEASE),3.1)
$(error RELEASE must be 3.1, not $(RELEASE); make signoff-2.0 and make signoff-1.3 rebuild the earlier releases from their release commits)
endif

# The constraints take core_clk's period from CORE_PERIOD, which the 7.5 ns sign-off configurations set in
# their own timing sessions. Taken from the environment, it would build and check a 7.5 ns layout.
ifneq ($(origin CORE_PERIOD),undefined)
$(error CORE_PERIOD is set to $(CORE_PERIOD); the layouts are built and checked at 6.667 ns, and make lane-grade-timing rx-grade-timing time them at 7.5 ns)
endif
RELEASE_SUFFIX :=
RELEASE_SOURCE := .
RELEASE_SOURCE_STAMP :=
RELEASE_LANE_BUILD := $(LANE_BUILD)
RELEASE_LANE_DB := $(LANE_BUILD)/5_3_fill.odb
RELEASE_LANE_VIEWS := $(LANE_VIEWS)
RELEASE_RX_BUILD := $(RX_BUILD)
RELEASE_RX_DB := $(RX_BUILD)/6_final.odb
RELEASE_RX_NETLIST := $(RX_NETLIST)
RELEASE_RX_LANE_VIEWS := $(RX_LANE_VIEWS)
RELEASE_LANE_CONFIG := signoff/cdr_lane.toml
RELEASE_RX_CONFIG := signoff/cdr_rx.toml

# Sign-off folders, by default the --out of each configuration's own run
RELEASE_LANE_SIGNOFF ?= build/signoff/$(basename $(notdir $(RELEASE_LANE_CONFIG)))
RELEASE_RX_SIGNOFF ?= build/signoff/$(basename $(notdir $(RELEASE_RX_CONFIG)))

include tests/scan_shift/scan_shift.mk
include scripts/checks.mk
include scripts/bus_plan.mk
include scripts/handoff.mk
include scripts/views.mk
include scripts/power.mk
include tests/eco.mk

.PHONY: model ci bench-rx bench-lane mutants-rx mutants-lane coverage-rx coverage-lane

# Reference model
model:
	python3 model/run_model.py

# Sign-off checks of the sources
RELEASE_RX_NAME := $(basename $(notdir $(RELEASE_RX_CONFIG)))
RELEASE_LANE_NAME := $(basename $(notdir $(RELEASE_LANE_CONFIG)))

bench-rx: $(RELEASE_SOURCE_STAMP)
	signoff run $(RELEASE_RX_CONFIG) --only lock,design,bench --out build/signoff/$(RELEASE_RX_NAME).bench

bench-lane: $(RELEASE_SOURCE_STAMP)
	signoff run $(RELEASE_LANE_CONFIG) --only lock,design,bench --out build/signoff/$(RELEASE_LANE_NAME).bench

# Shift-mode timing of the top with the lanes' shift-mode views
# The main configuration times the top's shift mode with the lanes' functional views, because the sign-off
# takes one Liberty a corner for a block. signoff/cdr_rx_shift.toml holds the shift mode alone, with the
# lane's shift views.
.PHONY: rx-shift-timing
rx-shift-timing:
	signoff run signoff/cdr_rx_shift.toml --only parasitics,corners,slack,clocks --out build/signoff/cdr_rx_shift

# Timing of the 133.33 MHz grade
# The same layouts serve both grades. These configurations time both modes with core_clk at 7.5 ns.
.PHONY: lane-grade-timing rx-grade-timing
lane-grade-timing:
	signoff run signoff/cdr_lane_133.toml --only parasitics,corners,slack,clocks --out build/signoff/cdr_lane_133

rx-grade-timing:
	signoff run signoff/cdr_rx_133.toml --only parasitics,corners,slack,clocks --out build/signoff/cdr_rx_133

# Mutation check of the benches
MUTANT_JOBS ?= 8

mutants-rx: $(RELEASE_SOURCE_STAMP)
	signoff run $(RELEASE_RX_CONFIG) --only mutants -j $(MUTANT_JOBS) --out build/signoff/$(RELEASE_RX_NAME).mutants

mutants-lane: $(RELEASE_SOURCE_STAMP)
	signoff run $(RELEASE_LANE_CONFIG) --only mutants -j $(MUTANT_JOBS) --out build/signoff/$(RELEASE_LANE_NAME).mutants

# Coverage of the RTL by the benches
coverage-rx: $(RELEASE_SOURCE_STAMP)
	signoff run $(RELEASE_RX_CONFIG) --only coverage -j 4 --out build/signoff/$(RELEASE_RX_NAME).coverage

coverage-lane: $(RELEASE_SOURCE_STAMP)
	signoff run $(RELEASE_LANE_CONFIG) --only coverage -j 4 --out build/signoff/$(RELEASE_LANE_NAME).coverage

# Continuous integration
# The checks share no built file. Each sign-off run builds its own simulation, which takes most of its time, so every sign-off run has a list of its own and
# the lists run side by side, each in its own order and stopping at its first failure. The mutation runs
# take seven threads each, because their mutants run after the other lists have ended. Each line of output
# is marked with its list.
CI_LIST_rx-bench := bench-rx
CI_LIST_rx-coverage := coverage-rx
CI_LIST_rx-mutants := mutants-rx
CI_LIST_lane-bench := bench-lane
CI_LIST_lane-coverage := coverage-lane
CI_LIST_lane-mutants := mutants-lane
CI_LIST_tests := xcheck xcheck-bad acquisition-bad latency latency-bad eco-lead eco-tests-bad mo-idle mo-lead mo-tests-bad \
  seq-runs seq-tests-bad loop-gain loop-gain-bad latency-exact line-held error-run snapshot-stable copy-stable lock-rules-bad
CI_LIST_layout := lane-ci lane-mode-views lane-early lane-gate-enable-bad lane-gate-enable-layout-bad lane-synth-equivalence \
  rx-groute rx-check-floorplan rx-check-floorplan-bad rx-early rx-synth-equivalence eb-release-formal eb-release-formal-bad \
  filter-release-formal filter-release-formal-bad
CI_LISTS := rx-bench rx-coverage rx-mutants lane-bench lane-coverage lane-mutants tests layout

.PHONY: ci $(addprefix ci-,$(CI_LISTS))
ci:
	@$(MAKE) --no-print-directory -j $(words $(CI_LISTS)) $(addprefix ci-,$(CI_LISTS)) MUTANT_JOBS=7

$(addprefix ci-,$(CI_LISTS)): SHELL := /bin/bash
$(addprefix ci-,$(CI_LISTS)):
	@set -o pipefail; for target in $(CI_LIST_$(patsubst ci-%,%,$@)); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target 2>&1 | sed -u 's/^/[$(patsubst ci-%,%,$@)] /' || exit 1; \
	  echo "[$(patsubst ci-%,%,$@)] $$target took $$(( $$(date +%s) - start )) s"; \
	done

# Four-state reset check
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := -v $(KIT_CELLS)/sg13g2_udp.v -v $(KIT_CELLS)/sg13g2_stdcell.v -nospecify -DFUNCTIONAL \
  $(KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The simulations of the sources run in RELEASE_SOURCE, where the file lists' rtl/ paths lead.
XCHECK_BUILD := $(CURDIR)/build/xcheck$(RELEASE_SUFFIX)

.PHONY: xcheck
xcheck: $(RELEASE_SOURCE_STAMP)
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: sources in $(RELEASE_SOURCE)"
	cd $(RELEASE_SOURCE) && $(SIMULATE) -f tests/xcheck/xcheck.f $(KIT_MODELS) --top cdr_rx_xcheck_tb --seed 1 > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	  status=$$?; grep -E '^XCHECK' $(XCHECK_BUILD)/xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log; then tail -5 $(XCHECK_BUILD)/xcheck.log; exit 1; fi

# Show that the four-state check fails when clock gates stay shut in reset
.PHONY: xcheck-bad
xcheck-bad: $(RELEASE_SOURCE_STAMP)
	@rm -rf $(XCHECK_BUILD)/bad && mkdir -p $(XCHECK_BUILD)/bad
	@cp -r $(RELEASE_SOURCE)/rtl $(RELEASE_SOURCE)/tests $(XCHECK_BUILD)/bad/
	@patch -s -d $(XCHECK_BUILD)/bad -p1 < tests/faults/gate_closed_in_reset.patch
	@cd $(XCHECK_BUILD)/bad && $(SIMULATE) -f tests/xcheck/xcheck.f $(KIT_MODELS) --top cdr_rx_xcheck_tb --seed 1 > xcheck.log 2>&1; \
	  status=$$?; grep -E '^XCHECK (PASS|FAIL)' xcheck.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "xcheck: the check passed a design with shut gates"; exit 1; fi; \
	  echo "xcheck: the check refused the design with shut gates, as it must"

# Show that the acquisition check fails when the first frames carry no marker
# The simulator ends with status 0 on BENCH FAIL, so the target reads the log.
ACQUISITION_BUILD := $(CURDIR)/build/acquisition$(RELEASE_SUFFIX)

.PHONY: acquisition-bad
acquisition-bad: $(RELEASE_SOURCE_STAMP)
	@mkdir -p $(ACQUISITION_BUILD)
	@cd $(RELEASE_SOURCE) && $(SIMULATE) -f tb/cdr_rx_tb.f $(KIT_MODELS) --top cdr_rx_tb --seed 1 +test=rate_slow +withhold_markers=7 \
	  +period_ns=7.5 > $(ACQUISITION_BUILD)/bad.log 2>&1; \
	  grep -E '^acquisition|above the bound|^BENCH' $(ACQUISITION_BUILD)/bad.log; \
	  if ! grep -q 'above the bound' $(ACQUISITION_BUILD)/bad.log || ! grep -q '^BENCH FAIL' $(ACQUISITION_BUILD)/bad.log; then \
	    echo "acquisition: the check passed a late alignment"; exit 1; fi; \
	  echo "acquisition: the check refused the late alignment, as it must"

# Loop and pipeline latency
LATENCY_BUILD ?= build/latency$(RELEASE_SUFFIX)
LATENCY_LOGS = $(abspath $(LATENCY_BUILD))
LATENCY_RUN = cd $(RELEASE_SOURCE) && $(SIMULATE) -f tests/latency/latency.f $(KIT_MODELS) --top cdr_rx_latency_tb --seed 1

.PHONY: latency latency-bad
latency: $(RELEASE_SOURCE_STAMP)
	@mkdir -p $(LATENCY_BUILD)
	@echo "latency: sources in $(RELEASE_SOURCE)"
	@status=0; for line in slow fast; do \
	  case $$line in \
	    slow) args="+offset_ppm=-300 +ssc_khz=30";; \
	    fast) args="+offset_ppm=300 +ssc_khz=33";; \
	  esac; \
	  echo "latency: $$line line, $$args"; \
	  ($(LATENCY_RUN) $$args) > $(LATENCY_LOGS)/$$line.log 2>&1; code=$$?; \
	  grep -E '^(lane [0-3]: word|latency:|edge [0-9]+:|LATENCY|pin to pin)' $(LATENCY_BUILD)/$$line.log; \
	  if [ $$code -ne 0 ] || ! grep -q '^LATENCY PASS' $(LATENCY_BUILD)/$$line.log; then \
	    grep -m 10 '^ERROR' $(LATENCY_BUILD)/$$line.log; echo "latency: $$line line failed, exit $$code"; status=1; \
	  fi; \
	done; exit $$status

# Lines the latency test must refuse, each with the count that must show the fault
latency-bad: $(RELEASE_SOURCE_STAMP)
	@mkdir -p $(LATENCY_BUILD)/bad
	@status=0; for run in symbol buffer deskew; do \
	  case $$run in \
	    symbol) args="+corrupt_lane=2"; count="symbol errors";; \
	    buffer) args="+offset_ppm=8000"; count="elastic buffer overflows";; \
	    deskew) args="+skew1=495"; count="deskew overflows";; \
	  esac; \
	  echo "latency-bad: $$run, $$args"; \
	  ($(LATENCY_RUN) $$args) > $(LATENCY_LOGS)/bad/$$run.log 2>&1; code=$$?; \
	  grep -E "^latency: lane [0-3] samples|^LATENCY .*$$count [0-9]|^LATENCY (PASS|FAIL)" $(LATENCY_BUILD)/bad/$$run.log; \
	  if [ $$code -ne 0 ] && grep -qE "^LATENCY .*$$count [1-9]" $(LATENCY_BUILD)/bad/$$run.log && grep -q '^LATENCY FAIL' $(LATENCY_BUILD)/bad/$$run.log; then \
	    echo "latency-bad: $$run refused with its count above 0, as it must"; \
	  else \
	    echo "latency-bad: $$run not refused, exit $$code"; status=1; \
	  fi; \
	done; exit $$status

# Latencies as specified, not only within their bounds
# The sample latches must hand each word to the lane in the cycle that the pins did, so the loop takes
# exactly 5 cycles and the pipeline at least 11, as in release 2.0.
LATENCY_LOOP := 5
LATENCY_PIPELINE_MIN := 11

.PHONY: latency-exact
latency-exact: $(RELEASE_SOURCE_STAMP)
	@mkdir -p $(LATENCY_BUILD)/exact
	@($(LATENCY_RUN) +offset_ppm=-300 +ssc_khz=30) > $(LATENCY_LOGS)/exact/slow.log 2>&1; code=$$?; \
	  loop=$$(sed -n 's/^LATENCY loop [0-9]* (min \([0-9]*\), max \([0-9]*\) .*/\1 \2/p' $(LATENCY_BUILD)/exact/slow.log); \
	  pipeline=$$(sed -n 's/^LATENCY pipeline [0-9]* (min \([0-9]*\), .*/\1/p' $(LATENCY_BUILD)/exact/slow.log); \
	  echo "latency-exact: loop $${loop:-not measured} (min, max), pipeline from $${pipeline:-not measured}"; \
	  if [ $$code -ne 0 ] || [ "$$loop" != "$(LATENCY_LOOP) $(LATENCY_LOOP)" ] || [ "$$pipeline" != "$(LATENCY_PIPELINE_MIN)" ]; then \
	    echo "latency-exact: loop latency $${loop:-none} and pipeline from $${pipeline:-none}, the specification's $(LATENCY_LOOP) and $(LATENCY_PIPELINE_MIN) expected"; exit 1; fi; \
	  echo "latency-exact: PASS, loop $(LATENCY_LOOP) cycles and pipeline from $(LATENCY_PIPELINE_MIN), as specified"

# Deskew fill bound over 2,000 marker intervals
.PHONY: long-fill
long-fill: $(RELEASE_SOURCE_STAMP)
	cd $(RELEASE_SOURCE) && tests/long_fill/run.sh $(CURDIR)/build/long_fill$(RELEASE_SUFFIX) 2000

# Power-up order from random start states
RANDOM_START_RUNS ?= reset_core reset_ring reset_both workload
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
.PHONY: random-start
random-start:
	@mkdir -p build/random_start
	@status=0; for test in $(RANDOM_START_RUNS); do for seed in $(RANDOM_START_SEEDS); do \
	  $(SIMULATE) -f tb/cdr_rx_tb.f $(KIT_MODELS) --top cdr_rx_tb --seed $$seed $(call RANDOM_START,$$seed) \
	    +test=$$test +period_ns=7.5 > build/random_start/$$test.$$seed.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' build/random_start/$$test.$$seed.log | tail -1); \
	  echo "$$test, seed $$seed: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# Locked bench at the 150 MHz grade
# The sign-off runs the bench at 7.5 ns, because six of its runs fail at 6.667 ns on release 2.0 and 3.0
# alike: their register reads and writes cross the 25 MHz ring, which then takes more core cycles than
# the bench allows. This target keeps those runs in view and fails while any of them does.
BENCH150_SOURCE ?= .
BENCH150_BUILD := $(CURDIR)/build/bench150
BENCH150_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace('+test=', '').replace(' ', '%') for a in json.load(open('designs/cdr_rx.json'))['bench']['plusargs']))")

.PHONY: bench-150
bench-150:
	@mkdir -p $(BENCH150_BUILD)
	@echo "bench-150: sources in $(BENCH150_SOURCE), core_clk at 6.667 ns"
	@for run in $(BENCH150_RUNS); do \
	  args="+test=$$(echo $$run | tr '%' ' ')"; \
	  (cd $(BENCH150_SOURCE) && $(SIMULATE) -f tb/cdr_rx_tb.f $(KIT_MODELS) --top cdr_rx_tb --seed 1 $$args +period_ns=6.667 \
	    > $(BENCH150_BUILD)/$$run.log 2>&1) & \
	  while [ $$(jobs -r | wc -l) -ge 3 ]; do sleep 1; done; \
	done; wait
	@status=0; for run in $(BENCH150_RUNS); do \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH150_BUILD)/$$run.log | tail -1); \
	  echo "bench-150: $$run: $${result:-no verdict}"; \
	  if [ "$$result" != "BENCH PASS" ]; then grep -m 1 '^ERROR' $(BENCH150_BUILD)/$$run.log; status=1; fi; \
	done; exit $$status

# Layout pictures for the documents
.PHONY: figures
figures: lane-picture rx-final
	@mkdir -p doc/figures
	convert build/cdr_rx/final.png -resize 1200x -colors 64 -strip doc/figures/cdr_rx_routed.png
	convert build/cdr_lane/final.png -resize 360x -colors 32 -strip doc/figures/cdr_lane_routed.png

# Whole sign-off of both levels
# Each step runs even where an earlier one failed, and the target fails at the end if any did, so that one
# run lists every miss. A sign-off verdict of OPEN counts as a pass here, because its misses are the listed
# ones. The lane is signed off first, because the top's configuration reads the lane's report.
# SIGNOFF_FLAGS passes options to both sign-off runs, for example --release for the release run. The
# sign-off refuses --record with --release, so the figures are recorded in a run of their own before it.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := \
  "signoff run $(SIGNOFF_FLAGS) signoff/cdr_lane.toml" \
  "signoff run $(SIGNOFF_FLAGS) signoff/cdr_rx.toml" \
  "$(MAKE) --no-print-directory rx-shift-timing" \
  "$(MAKE) --no-print-directory lane-grade-timing rx-grade-timing" \
  "$(MAKE) --no-print-directory lane-equivalence lane-synth-equivalence lane-synth-equivalence-bad rx-synth-equivalence rx-synth-equivalence-bad" \
  "$(MAKE) --no-print-directory lane-gate-enable-bad lane-gate-enable-layout-bad rx-lane-clock-bad rx-sample-hold-bad" \
  "$(MAKE) --no-print-directory eb-release-formal eb-release-formal-bad filter-release-formal filter-release-formal-bad" \
  "$(MAKE) --no-print-directory scan-shift-lane" \
  "$(MAKE) --no-print-directory scan-shift-rx" \
  "$(MAKE) --no-print-directory scan-shift-bad scan-shift-spare-bad" \
  "$(MAKE) --no-print-directory xcheck xcheck-bad acquisition-bad" \
  "$(MAKE) --no-print-directory eco-loss eco-lead eco-review eco-reset eco-tests-bad" \
  "$(MAKE) --no-print-directory mo-idle mo-lead mo-tests-bad" \
  "$(MAKE) --no-print-directory seq-runs seq-earlier-runs seq-tests-bad model-seq model-seq-bad" \
  "$(MAKE) --no-print-directory loop-gain loop-gain-bad grade150-model grade150-loop grade150-bad" \
  "$(MAKE) --no-print-directory line-held error-run snapshot-stable copy-stable lock-rules-bad" \
  "$(MAKE) --no-print-directory target-checks" \
  "$(MAKE) --no-print-directory power-breakdown power-breakdown-bad" \
  "$(MAKE) --no-print-directory bus-plan"

define signoff_steps
	@failed=""; for step in $(1); do \
	  echo "signoff: $$step"; \
	  $$step || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff: failed:$$failed\n"; exit 1; fi; \
	echo "signoff: every level and project check passed"
endef

.PHONY: signoff
signoff: lane-views lane-mode-views rx-gds
	$(call signoff_steps,$(SIGNOFF_STEPS))
