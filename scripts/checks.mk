# Project target checks

CHECKS_BUILD := build/checks$(RELEASE_SUFFIX)
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_LEFS := --lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef --lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef
CHECKS_LANE_VIEWS ?= $(RELEASE_RX_LANE_VIEWS)

# Layouts to check
# The layouts and sign-off folders are those of RELEASE. CHECKS_STAGE=3_place runs the outline check on
# the placed layouts, and the flat timing on the placed netlists with estimated parasitics, while the
# routed layouts are missing.
CHECKS_STAGE ?= final
CHECKS_LANE_BUILD ?= $(RELEASE_LANE_BUILD)
CHECKS_RX_BUILD ?= $(RELEASE_RX_BUILD)

.PHONY: check-targets check-targets-bad check-ir-share check-ir-share-bad flat-timing flat-timing-bad target-checks

# Outline, utilization and channels
TARGETS_LANE_DEF ?= $(CHECKS_LANE_BUILD)/$(CHECKS_STAGE).def
TARGETS_TOP_DEF ?= $(CHECKS_RX_BUILD)/$(CHECKS_STAGE).def
TARGETS_CHECK := python3 scripts/check_targets.py $(CHECKS_LEFS)

check-targets:
	@$(TARGETS_CHECK) --lane-def $(TARGETS_LANE_DEF) --top-def $(TARGETS_TOP_DEF)

# Show that the outline check fails on bad copies
# Each case edits one DEF with awk. A copy equal to its source stops the target, because it would test nothing.
define targets_refuse
	@echo "targets: case $(1)"
	@awk '$(3)' $(2) > $(CHECKS_BUILD)/targets/$(1).def
	@if cmp -s $(2) $(CHECKS_BUILD)/targets/$(1).def; then echo "targets: $(1) changed nothing"; exit 1; fi
	@$(TARGETS_CHECK) $(4) > $(CHECKS_BUILD)/targets/$(1).log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS_BUILD)/targets/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(5)' $(CHECKS_BUILD)/targets/$(1).log; then \
	    echo "targets: the check passed $(1)"; exit 1; fi; \
	  echo "targets: the check refused $(1), as it must"
endef

check-targets-bad:
	@mkdir -p $(CHECKS_BUILD)/targets
	$(call targets_refuse,lane_tall,$(TARGETS_LANE_DEF),/^DIEAREA/ { $$8 = int($$8 * 1.2) } 1,\
	  --lane-def $(CHECKS_BUILD)/targets/lane_tall.def --top-def $(TARGETS_TOP_DEF),lane outline)
	$(call targets_refuse,lane_wide_rows,$(TARGETS_LANE_DEF),/^ROW/ { $$8 = int($$8 * 1.1) } 1,\
	  --lane-def $(CHECKS_BUILD)/targets/lane_wide_rows.def --top-def $(TARGETS_TOP_DEF),lane utilization)
	$(call targets_refuse,top_square,$(TARGETS_TOP_DEF),/^DIEAREA/ { $$8 = $$7 } 1,\
	  --lane-def $(TARGETS_LANE_DEF) --top-def $(CHECKS_BUILD)/targets/top_square.def,top outline)
	$(call targets_refuse,top_wide_channel,$(TARGETS_TOP_DEF),$$2 == "u_lane3" && $$3 == "cdr_lane" { $$7 += 30000 } 1,\
	  --lane-def $(TARGETS_LANE_DEF) --top-def $(CHECKS_BUILD)/targets/top_wide_channel.def,channel between u_lane2 and u_lane3)

# Static drop of both levels against the chip's budget
IR_LANE_REPORT ?= $(RELEASE_LANE_SIGNOFF)/report.json
IR_TOP_REPORT ?= $(RELEASE_RX_SIGNOFF)/report.json
IR_CHECK := python3 scripts/check_ir_share.py

check-ir-share:
	@$(IR_CHECK) --lane-report $(IR_LANE_REPORT) --top-report $(IR_TOP_REPORT)

# Show that the drop check reads the sign-off's figures and refuses a drop over the share
# The reports are written here in the sign-off's form, each with its VDD and VSS drops and a stand-in
# layout file among its inputs.
define ir_report
	@printf '{"name": "%s", "checks": {"ir": {"status": "%s", "items": [%s, %s]}}, "inputs": {"%s": "%s"}}\n' $(1) $(2) \
	  '{"name": "drop/VDD", "status": "$(2)", "text": "$(3) % (at most 1.5), 1 mV at cell (1, 1)"}' \
	  '{"name": "drop/VSS", "status": "pass", "text": "$(4) % (at most 1.5), 1 mV at cell (1, 1)"}' \
	  $(CHECKS_BUILD)/ir_share/final.def $$(sha256sum $(CHECKS_BUILD)/ir_share/final.def | cut -d ' ' -f 1) \
	  > $(CHECKS_BUILD)/ir_share/$(5).json
endef

check-ir-share-bad:
	@mkdir -p $(CHECKS_BUILD)/ir_share
	@echo "DESIGN stand_in ;" > $(CHECKS_BUILD)/ir_share/final.def
	$(call ir_report,cdr_lane,pass,1.2,0.9,lane_good)
	$(call ir_report,cdr_lane,fail,1.6,0.9,lane_over)
	$(call ir_report,cdr_rx,pass,1.3,1.1,top_good)
	@echo "ir_share: case within the shares"
	@$(IR_CHECK) --lane-report $(CHECKS_BUILD)/ir_share/lane_good.json --top-report $(CHECKS_BUILD)/ir_share/top_good.json \
	  > $(CHECKS_BUILD)/ir_share/good.log 2>&1 || { cat $(CHECKS_BUILD)/ir_share/good.log; exit 1; }
	@grep -E 'VDD: lane 1.2% \+ top 1.3% = 2.5%' $(CHECKS_BUILD)/ir_share/good.log
	@echo "ir_share: case lane VDD over its share"
	@$(IR_CHECK) --lane-report $(CHECKS_BUILD)/ir_share/lane_over.json --top-report $(CHECKS_BUILD)/ir_share/top_good.json \
	  > $(CHECKS_BUILD)/ir_share/over.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS_BUILD)/ir_share/over.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: VDD: lane drop 1.6% (share 1.5%)' $(CHECKS_BUILD)/ir_share/over.log; then \
	    echo "ir_share: the check passed a lane drop over its share"; exit 1; fi
	@echo "ir_share: case top report missing"
	@$(IR_CHECK) --lane-report $(CHECKS_BUILD)/ir_share/lane_good.json --top-report $(CHECKS_BUILD)/ir_share/none.json \
	  > $(CHECKS_BUILD)/ir_share/missing.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS_BUILD)/ir_share/missing.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: top: cannot read' $(CHECKS_BUILD)/ir_share/missing.log; then \
	    echo "ir_share: the check passed without the top's report"; exit 1; fi
	@echo "ir_share: the check refused both cases, as it must"

# Flat timing of the top with its four lanes
# With CHECKS_STAGE=3_place each level's placed netlist and estimated parasitics are written to
# build/checks/flat_place first, and the run then ends in a failure whatever its slack.
FLAT_CHECK := python3 scripts/flat_timing.py
FLAT_ESTIMATES := $(CHECKS_BUILD)/flat_place
ifeq ($(CHECKS_STAGE),final)
FLAT_LANE_DIR ?= $(RELEASE_LANE_SIGNOFF)
FLAT_TOP_DIR ?= $(RELEASE_RX_SIGNOFF)
FLAT_OPTIONS ?=
else
FLAT_LANE_DIR ?= $(FLAT_ESTIMATES)/cdr_lane
FLAT_TOP_DIR ?= $(FLAT_ESTIMATES)/cdr_rx
FLAT_OPTIONS ?= --estimated
endif

# Write the placement estimates
define flat_estimate
	@if [ "$(CHECKS_STAGE)" != final ]; then \
	  $(FLAT_CHECK) estimate --def $(CHECKS_LANE_BUILD)/$(CHECKS_STAGE).def --netlist $(CHECKS_LANE_BUILD)/$(CHECKS_STAGE).v \
	    --out $(FLAT_ESTIMATES)/cdr_lane && \
	  $(FLAT_CHECK) estimate --def $(CHECKS_RX_BUILD)/$(CHECKS_STAGE).def --netlist $(CHECKS_RX_BUILD)/$(CHECKS_STAGE).v \
	    --out $(FLAT_ESTIMATES)/cdr_rx --lef $(CHECKS_LANE_VIEWS)/cdr_lane.lef --lib $(CHECKS_LANE_VIEWS)/cdr_lane_slow.lib; \
	fi
endef

# The lane's port budgets come from its sign-off configuration. The report of each lane's port groups
# against them is $(CHECKS_BUILD)/flat/budgets.rpt, and the worst of each group is in budgets_worst.rpt.
FLAT_BUDGETS ?= $(RELEASE_LANE_CONFIG)
FLAT_BUDGET_ENTRIES ?= signoff/cdr_lane.common.toml

flat-timing:
	$(flat_estimate)
	@$(FLAT_CHECK) run --lane-dir $(FLAT_LANE_DIR) --top-dir $(FLAT_TOP_DIR) --out $(CHECKS_BUILD)/flat --jobs 4 \
	  --budgets $(FLAT_BUDGETS) $(FLAT_OPTIONS)

# Show that the flat run fails without parasitics, on negative slack and on the lane's budgets
# The first case is a copy of the levels' folders without their parasitics. The second gives the lane's
# slow SPEF without its largest net, so that a loaded driver in every lane has no parasitics. The third
# cuts the core_clk period to 1 ns and times one session. The last two time one session against a copy
# of the lane's budgets, once with the sym_* output budget cut to 0.5 ns, below the top's share of about
# 1.3 ns, and once with a budget on test_mode, which the lane leaves unconnected.
FLAT_LANE_SLOW_SPEF = $(FLAT_LANE_DIR)/parasitics/slow_1p08V_125C.spef

flat-timing-bad:
	$(flat_estimate)
	@rm -rf $(CHECKS_BUILD)/flat_bad && mkdir -p $(CHECKS_BUILD)/flat_bad/lane $(CHECKS_BUILD)/flat_bad/top
	@ln -s $(abspath $(FLAT_LANE_DIR))/layout $(CHECKS_BUILD)/flat_bad/lane/layout
	@ln -s $(abspath $(FLAT_TOP_DIR))/layout $(CHECKS_BUILD)/flat_bad/top/layout
	@echo "flat: case without parasitics"
	@$(FLAT_CHECK) run --lane-dir $(CHECKS_BUILD)/flat_bad/lane --top-dir $(CHECKS_BUILD)/flat_bad/top \
	  --out $(CHECKS_BUILD)/flat_bad/no_spef > $(CHECKS_BUILD)/flat_bad/no_spef.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS_BUILD)/flat_bad/no_spef.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: no lane .*/parasitics/slow_1p08V_125C.spef' $(CHECKS_BUILD)/flat_bad/no_spef.log; then \
	    echo "flat: the check passed without parasitics"; exit 1; fi
	@echo "flat: case with a loaded lane net cut from the parasitics"
	@mkdir -p $(CHECKS_BUILD)/flat_bad/cut/parasitics
	@ln -s $(abspath $(FLAT_LANE_DIR))/layout $(CHECKS_BUILD)/flat_bad/cut/layout
	@awk -v net="$$(awk '$$1 == "*D_NET" && $$3 + 0 > most { most = $$3 + 0; name = $$2 } END { print name }' $(FLAT_LANE_SLOW_SPEF))" \
	  '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_LANE_SLOW_SPEF) > $(CHECKS_BUILD)/flat_bad/cut/parasitics/slow_1p08V_125C.spef
	@if cmp -s $(FLAT_LANE_SLOW_SPEF) $(CHECKS_BUILD)/flat_bad/cut/parasitics/slow_1p08V_125C.spef; then \
	  echo "flat: the SPEF edit changed nothing"; exit 1; fi
	@$(FLAT_CHECK) run --lane-dir $(CHECKS_BUILD)/flat_bad/cut --top-dir $(FLAT_TOP_DIR) --out $(CHECKS_BUILD)/flat_bad/cut_run \
	  --modes func --corners slow --variants mean > $(CHECKS_BUILD)/flat_bad/cut.log 2>&1; \
	  status=$$?; grep 'FAIL: .*loaded drivers' $(CHECKS_BUILD)/flat_bad/cut.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: func slow mean: 4 loaded drivers without parasitics' $(CHECKS_BUILD)/flat_bad/cut.log; then \
	    echo "flat: the check passed a loaded net without parasitics"; exit 1; fi
	@echo "flat: case with a 1 ns core_clk"
	@sed 's/^set core_period 6.667$$/set core_period 1.0/' constraints/cdr_rx_func.sdc > $(CHECKS_BUILD)/flat_bad/fast_clock.sdc
	@if cmp -s constraints/cdr_rx_func.sdc $(CHECKS_BUILD)/flat_bad/fast_clock.sdc; then echo "flat: the period edit changed nothing"; exit 1; fi
	@$(FLAT_CHECK) run --lane-dir $(FLAT_LANE_DIR) --top-dir $(FLAT_TOP_DIR) --out $(CHECKS_BUILD)/flat_bad/fast_clock \
	  --sdc func=$(CHECKS_BUILD)/flat_bad/fast_clock.sdc --modes func --corners slow --variants mean \
	  > $(CHECKS_BUILD)/flat_bad/fast_clock.log 2>&1; \
	  status=$$?; grep -E 'FAIL: .*setup WNS|FAIL: no' $(CHECKS_BUILD)/flat_bad/fast_clock.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: func slow mean: setup WNS -' $(CHECKS_BUILD)/flat_bad/fast_clock.log; then \
	    echo "flat: the check did not time the case with a 1 ns core_clk, or passed it"; exit 1; fi
	@echo "flat: case with the sym_* budget cut to 0.5 ns"
	@sed '/^name = \["sym_\*"\]/{n;s/^output_ns = \[-0.1, 5.0\]/output_ns = [-0.1, 0.5]/}' $(FLAT_BUDGET_ENTRIES) > $(CHECKS_BUILD)/flat_bad/sym_cut.toml
	@if cmp -s $(FLAT_BUDGET_ENTRIES) $(CHECKS_BUILD)/flat_bad/sym_cut.toml; then echo "flat: the budget edit changed nothing"; exit 1; fi
	$(call flat_refuse_budgets,sym_cut,FAIL: budget func slow: u_lane[0-3] sym_\*: top share [0-9.]* ns over the 0.500 ns budget)
	@echo "flat: case with a budget on the unconnected test_mode"
	@cp $(FLAT_BUDGETS) $(CHECKS_BUILD)/flat_bad/unconnected.toml
	@printf '\n[[timing.port]]\nname = ["test_mode"]\ninput_ns = [0.0, 3.0]\n' >> $(CHECKS_BUILD)/flat_bad/unconnected.toml
	$(call flat_refuse_budgets,unconnected,FAIL: budget func slow: u_lane0 test_mode: no timed path through test_mode)
	@echo "flat: the check refused all five cases, as it must"

# Time one session against a copy of the lane's budgets and expect one failure line
define flat_refuse_budgets
	@$(FLAT_CHECK) run --lane-dir $(FLAT_LANE_DIR) --top-dir $(FLAT_TOP_DIR) --out $(CHECKS_BUILD)/flat_bad/$(1) \
	  --budgets $(CHECKS_BUILD)/flat_bad/$(1).toml --modes func --corners slow --variants mean \
	  > $(CHECKS_BUILD)/flat_bad/$(1).log 2>&1; \
	  status=$$?; grep -E '$(2)' $(CHECKS_BUILD)/flat_bad/$(1).log | head -4; \
	  if [ $$status -eq 0 ] || ! grep -qE '$(2)' $(CHECKS_BUILD)/flat_bad/$(1).log; then \
	    echo "flat: the check passed the budgets of $(1)"; exit 1; fi
endef

# Hierarchical against flat timing of the lane boundary
# The top is timed once with the lane's timing views as cells and once flat, on the same netlists and
# parasitics, and the worst slack of each lane port group is compared in $(HIER_OUT). Each mode is timed
# with the lane's views of that mode, which lane-mode-views writes into the folder that the top reads.
# HIER_OPTIONS can bound the difference of every group (--within NS) or narrow the run to some modes and
# corners. The top is built and signed off with the lane's corner views, so its groups are held to
# CORNER_HIER_WITHIN.
.PHONY: hier-flat hier-flat-bad
HIER_VIEWS ?= $(CHECKS_LANE_VIEWS)
HIER_OUT ?= $(CHECKS_BUILD)/hier_flat
HIER_OPTIONS ?= --within $(CORNER_HIER_WITHIN)
HIER_VIEW_OPTIONS ?= $(if $(CORNER_MODES),,--view shift=cdr_lane)
HIER_JOBS ?= 4
HIER_CHECK := python3 scripts/hier_flat.py

hier-flat: $(if $(filter $(CHECKS_LANE_VIEWS),$(HIER_VIEWS)),lane-mode-views)
	@$(HIER_CHECK) --lane-dir $(FLAT_LANE_DIR) --top-dir $(FLAT_TOP_DIR) --views $(HIER_VIEWS) \
	  --out $(HIER_OUT) --jobs $(HIER_JOBS) --budgets $(FLAT_BUDGETS) $(HIER_VIEW_OPTIONS) $(HIER_OPTIONS)

# Show that the comparison stops without the lane's views and with a view of another cell
# Where the shift mode has views of its own, a third case gives it a slow view written from the shift
# constraints and the router's nominal extraction, and the functional mode its own view. Only the
# shift mode may then break CORNER_HIER_WITHIN, which shows that each mode is timed with its own view.
HIER_NOMINAL_SHIFT = $(CHECKS_BUILD)/hier_flat_bad/nominal_shift

hier-flat-bad:
	@rm -rf $(CHECKS_BUILD)/hier_flat_bad && mkdir -p $(CHECKS_BUILD)/hier_flat_bad/none $(CHECKS_BUILD)/hier_flat_bad/renamed
	@echo "hier: case without views"
	@$(HIER_CHECK) --lane-dir $(FLAT_LANE_DIR) --top-dir $(FLAT_TOP_DIR) --views $(CHECKS_BUILD)/hier_flat_bad/none \
	  --out $(CHECKS_BUILD)/hier_flat_bad/none --modes func --corners slow > $(CHECKS_BUILD)/hier_flat_bad/none.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS_BUILD)/hier_flat_bad/none.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: no lane view .*cdr_lane_slow.lib' $(CHECKS_BUILD)/hier_flat_bad/none.log; then \
	    echo "hier: the comparison ran without views"; exit 1; fi
	@echo "hier: case with the view's cell renamed"
	@sed 's/^\(\s*cell\s*(\s*"\?\)cdr_lane\b/\1cdr_lane_renamed/' $(HIER_VIEWS)/cdr_lane_slow.lib > $(CHECKS_BUILD)/hier_flat_bad/renamed/cdr_lane_slow.lib
	@if cmp -s $(HIER_VIEWS)/cdr_lane_slow.lib $(CHECKS_BUILD)/hier_flat_bad/renamed/cdr_lane_slow.lib; then \
	  echo "hier: the rename changed nothing"; exit 1; fi
	@$(HIER_CHECK) --lane-dir $(FLAT_LANE_DIR) --top-dir $(FLAT_TOP_DIR) --views $(CHECKS_BUILD)/hier_flat_bad/renamed \
	  --out $(CHECKS_BUILD)/hier_flat_bad/renamed --modes func --corners slow > $(CHECKS_BUILD)/hier_flat_bad/renamed.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS_BUILD)/hier_flat_bad/renamed.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'hier: FAIL: func slow: ' $(CHECKS_BUILD)/hier_flat_bad/renamed.log; then \
	    echo "hier: the comparison ran with a view of another cell"; exit 1; fi
	$(if $(CORNER_MODES),$(hier_nominal_shift))
	@echo "hier: the comparison refused $(if $(CORNER_MODES),all three,both) cases, as it must"

# Refuse a shift-mode view from the router's nominal extraction
define hier_nominal_shift
	@echo "hier: case with the shift view from the nominal extraction"
	@mkdir -p $(HIER_NOMINAL_SHIFT)
	@ln -sfn $(abspath $(HIER_VIEWS))/cdr_lane_slow.lib $(HIER_NOMINAL_SHIFT)/cdr_lane_slow.lib
	@FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(RELEASE_LANE_BUILD)) FLOW_HOOKS=$(LAYOUT_HOOKS) VIEW_DESIGN=cdr_lane \
	  VIEW_NAME=cdr_lane_shift VIEW_CORNER=slow VIEW_LAYOUT=$(abspath $(RELEASE_LANE_DB)) \
	  VIEW_SPEF=$(abspath $(RELEASE_LANE_BUILD))/final.spef VIEW_DIR=$(abspath $(HIER_NOMINAL_SHIFT)) \
	  VIEW_LIBS="$(call corner_cells,slow)" VIEW_SDC=$(CURDIR)/$(LANE_SHIFT_SDC) VIEW_DROP=set_driving_cell \
	  $(LAYOUT) flow/common/corner_view.tcl > $(HIER_NOMINAL_SHIFT)/view.log 2>&1 \
	  || { tail -20 $(HIER_NOMINAL_SHIFT)/view.log; echo "hier: FAIL: no nominal shift view"; exit 1; }
	@grep '^views: wrote' $(HIER_NOMINAL_SHIFT)/view.log
	@$(HIER_CHECK) --lane-dir $(FLAT_LANE_DIR) --top-dir $(FLAT_TOP_DIR) --views $(HIER_NOMINAL_SHIFT) \
	  --out $(HIER_NOMINAL_SHIFT)/run --jobs $(HIER_JOBS) --budgets $(FLAT_BUDGETS) --modes func shift --corners slow \
	  --within $(CORNER_HIER_WITHIN) > $(HIER_NOMINAL_SHIFT)/run.log 2>&1; \
	  status=$$?; grep -E 'timed with|largest:|FAIL: (func|shift) ' $(HIER_NOMINAL_SHIFT)/run.log | head -8; \
	  if [ $$status -eq 0 ] || ! grep -q 'hier: FAIL: shift slow: .* differs by' $(HIER_NOMINAL_SHIFT)/run.log; then \
	    echo "hier: the comparison passed the shift view from the nominal extraction"; exit 1; fi; \
	  if grep -q 'hier: FAIL: func ' $(HIER_NOMINAL_SHIFT)/run.log; then \
	    echo "hier: the functional mode failed too, so the case does not show which view each mode takes"; exit 1; fi; \
	  echo "hier: $$(grep -c 'hier: FAIL: shift slow: .* differs by' $(HIER_NOMINAL_SHIFT)/run.log) shift groups broke the bound and no functional one"
endef

# All project checks that the sign-off command does not make
# They also show that the bound on the hierarchical comparison refuses the lane's nominal views.
target-checks: check-targets check-targets-bad check-ir-share check-ir-share-bad flat-timing flat-timing-bad hier-flat hier-flat-bad \
  corner-hier-flat-bad latency latency-bad latency-exact sample-delay-bad sample-delay-listed-bad sample-delay-listed \
  sample-delay

# Delay cells on the sample inputs
# Beyond each input's port buffer, the top may hold one delay cell a sample bit and the lane none. The bad
# case puts a delay cell on one sample input of a copy of the lane's netlist.
SAMPLE_DELAY_CHECK := python3 scripts/sample_delay.py
SAMPLE_DELAY_BAD := $(CHECKS_BUILD)/sample_delay_bad

.PHONY: sample-delay sample-delay-bad sample-delay-listed sample-delay-listed-bad
sample-delay:
	@$(SAMPLE_DELAY_CHECK) --top $(CHECKS_RX_BUILD)/final.v --lane $(CHECKS_LANE_BUILD)/final.v

# The listed figure of the sample delay target
# Until the target is met, the top may hold no more delay cells on its sample inputs than signoff/pending
# lists, so that no layout makes the open item worse. The bad case puts one more delay cell on a top
# sample input of a copy of the top's netlist.
SAMPLE_DELAY_LISTED := 384
SAMPLE_DELAY_LISTED_BAD := $(CHECKS_BUILD)/sample_delay_listed_bad

sample-delay-listed:
	@$(SAMPLE_DELAY_CHECK) --top $(CHECKS_RX_BUILD)/final.v --lane $(CHECKS_LANE_BUILD)/final.v \
	  --top-most $(SAMPLE_DELAY_LISTED)

sample-delay-listed-bad:
	@mkdir -p $(SAMPLE_DELAY_LISTED_BAD)
	@python3 scripts/plant_sample_delay.py $(CHECKS_RX_BUILD)/final.v 'sample_l0[0]' $(SAMPLE_DELAY_LISTED_BAD)/top.v
	@if $(SAMPLE_DELAY_CHECK) --top $(SAMPLE_DELAY_LISTED_BAD)/top.v --lane $(CHECKS_LANE_BUILD)/final.v \
	  --top-most $(SAMPLE_DELAY_LISTED) | grep 'top,'; then :; fi
	@if $(SAMPLE_DELAY_CHECK) --top $(SAMPLE_DELAY_LISTED_BAD)/top.v --lane $(CHECKS_LANE_BUILD)/final.v \
	  --top-most $(SAMPLE_DELAY_LISTED) > /dev/null; then \
	  echo "sample-delay-listed-bad: the check passed a top with one more delay cell on sample_l0[0]"; exit 1; fi
	@echo "sample-delay-listed-bad: the check refused a top with one more delay cell on sample_l0[0], as it must"

sample-delay-bad:
	@mkdir -p $(SAMPLE_DELAY_BAD)
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  found = re.search(r'\.A\(sample_in\[0\]\)', text); \
	  sys.exit('sample-delay-bad: no cell reads sample_in[0]') if not found else None; \
	  text = text[:found.start()] + '.A(sample_delayed_0)' + text[found.end():]; \
	  text = text.replace('endmodule', 'wire sample_delayed_0;\n sg13g2_dlygate4sd3_1 planted_delay (.A(sample_in[0]), .X(sample_delayed_0));\nendmodule', 1); \
	  open(sys.argv[2], 'w').write(text)" $(CHECKS_LANE_BUILD)/final.v $(SAMPLE_DELAY_BAD)/lane.v
	@if $(SAMPLE_DELAY_CHECK) --top $(CHECKS_RX_BUILD)/final.v --lane $(SAMPLE_DELAY_BAD)/lane.v --top-per-bit 9 \
	  | grep 'lane,'; then :; fi
	@if $(SAMPLE_DELAY_CHECK) --top $(CHECKS_RX_BUILD)/final.v --lane $(SAMPLE_DELAY_BAD)/lane.v --top-per-bit 9 > /dev/null; then \
	  echo "sample-delay-bad: the check passed a lane with a delay cell on sample_in[0]"; exit 1; fi
	@echo "sample-delay-bad: the check refused a lane with a delay cell on sample_in[0], as it must"

# Antenna rules with the stricter variant of the kit's deck
# The kit's deck takes a net with any diode as protected and counts a driver that only a higher metal joins,
# so it can pass a net across a lane's edge that breaks the ratio below (doc/integration.rst). The variant
# counts a net as protected only by a diode above the kit's minimum size. The lane's GDS and the top's,
# which holds the lane and the SRAMs as cells, are checked. It runs outside CI and the sign-off steps.
ANTENNA_STRICT := $(CHECKS_BUILD)/antenna_strict
ANTENNA_STRICT_THREADS ?= 4
ANTENNA_STRICT_CHECK := python3 scripts/antenna_strict.py
ANTENNA_STRICT_BAD := $(CHECKS_BUILD)/antenna_strict_bad

.PHONY: antenna-strict antenna-strict-bad

antenna-strict:
	@mkdir -p $(ANTENNA_STRICT)
	@status=0; \
	  $(ANTENNA_STRICT_CHECK) --level lane --gds $(CHECKS_LANE_BUILD)/final.gds --top cdr_lane \
	    --deck $(ANTENNA_STRICT)/antenna_strict.drc --report $(ANTENNA_STRICT)/cdr_lane.lyrdb \
	    --threads $(ANTENNA_STRICT_THREADS) || status=1; \
	  $(ANTENNA_STRICT_CHECK) --level top --gds $(CHECKS_RX_BUILD)/final.gds --top cdr_rx \
	    --deck $(ANTENNA_STRICT)/antenna_strict.drc --report $(ANTENNA_STRICT)/cdr_rx.lyrdb \
	    --threads $(ANTENNA_STRICT_THREADS) || status=1; \
	  exit $$status

# Show that the judgement refuses a report with one violation, one without a ratio rule, and none at all
# The cases are copies of the lane's report from antenna-strict.
define antenna_strict_refuse
	@echo "antenna_strict: case $(1)"
	@$(ANTENNA_STRICT_CHECK) --level $(1) --report $(ANTENNA_STRICT_BAD)/$(1).lyrdb > $(ANTENNA_STRICT_BAD)/$(1).log 2>&1; \
	  status=$$?; grep FAIL $(ANTENNA_STRICT_BAD)/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(2)' $(ANTENNA_STRICT_BAD)/$(1).log; then \
	    echo "antenna_strict: the check passed the case $(1)"; exit 1; fi; \
	  echo "antenna_strict: the check refused the case $(1), as it must"
endef

antenna-strict-bad:
	@rm -rf $(ANTENNA_STRICT_BAD) && mkdir -p $(ANTENNA_STRICT_BAD)
	@test -s $(ANTENNA_STRICT)/cdr_lane.lyrdb || { echo "antenna_strict: no lane report; run make antenna-strict"; exit 1; }
	@sed "s|^ <items>\$$| <items>\n  <item>\n   <tags/>\n   <category>'Ant.b_Metal2'</category>\n   <cell>cdr_lane</cell>\n   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n    <value>polygon: (0,0;0,480;480,480;480,0)</value>\n   </values>\n  </item>|" \
	  $(ANTENNA_STRICT)/cdr_lane.lyrdb > $(ANTENNA_STRICT_BAD)/one_item.lyrdb
	@if cmp -s $(ANTENNA_STRICT)/cdr_lane.lyrdb $(ANTENNA_STRICT_BAD)/one_item.lyrdb; then echo "antenna_strict: one_item changed nothing"; exit 1; fi
	$(call antenna_strict_refuse,one_item,one_item: 1 antenna violations)
	@sed 's|<name>Ant.b_Metal2</name>|<name>Ant.x</name>|' $(ANTENNA_STRICT)/cdr_lane.lyrdb > $(ANTENNA_STRICT_BAD)/no_rule.lyrdb
	@if cmp -s $(ANTENNA_STRICT)/cdr_lane.lyrdb $(ANTENNA_STRICT_BAD)/no_rule.lyrdb; then echo "antenna_strict: no_rule changed nothing"; exit 1; fi
	$(call antenna_strict_refuse,no_rule,no_rule: .* missing Ant.b_Metal2)
	$(call antenna_strict_refuse,no_report,no_report: cannot read)
	@echo "antenna_strict: the check refused all three cases, as it must"

# Show that the stricter deck finds the antennas that the top's diodes mend
# A copy of the top's GDS without its sg13g2_antennanp instances must fail with violations.
ANTENNA_STRICT_CONTROL := $(CHECKS_BUILD)/antenna_strict_control
ANTENNA_DIODES_OUT := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
  diode = layout.cell_by_name("sg13g2_antennanp"); diodes = [inst for inst in top.each_inst() if inst.cell_index == diode]; \
  removed = sum(inst.size() for inst in diodes); [inst.delete() for inst in diodes]; \
  layout.write(sys.argv[2]); print(f"antenna_strict: removed {removed} sg13g2_antennanp instances from {top.name} into {sys.argv[2]}"); \
  sys.exit(0 if removed else 1)

.PHONY: antenna-strict-control
antenna-strict-control:
	@rm -rf $(ANTENNA_STRICT_CONTROL) && mkdir -p $(ANTENNA_STRICT_CONTROL)
	@$(or $(PYTHON_EXE),python3) -c '$(ANTENNA_DIODES_OUT)' $(CHECKS_RX_BUILD)/final.gds $(ANTENNA_STRICT_CONTROL)/cdr_rx_no_diodes.gds
	@$(ANTENNA_STRICT_CHECK) --level top_without_diodes --gds $(ANTENNA_STRICT_CONTROL)/cdr_rx_no_diodes.gds --top cdr_rx \
	  --deck $(ANTENNA_STRICT_CONTROL)/antenna_strict.drc --report $(ANTENNA_STRICT_CONTROL)/cdr_rx.lyrdb \
	  --threads $(ANTENNA_STRICT_THREADS) > $(ANTENNA_STRICT_CONTROL)/check.log 2>&1; status=$$?; \
	  grep -E ': [0-9]+ items$$|FAIL' $(ANTENNA_STRICT_CONTROL)/check.log; \
	  if [ $$status -eq 0 ] || ! grep -qE 'FAIL: top_without_diodes: [1-9][0-9]* antenna violations' $(ANTENNA_STRICT_CONTROL)/check.log; then \
	    echo "antenna_strict: the deck found no violation without the diodes"; exit 1; fi; \
	  echo "antenna_strict: the deck found the violations without the diodes, as it must"
