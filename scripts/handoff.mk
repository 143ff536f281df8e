# Hand-off set

# Layouts and reports to collect
# The target never builds a layout or reruns the sign-off or the project's checks. It takes both levels
# of RELEASE as they stand and stops when a file is missing or belongs to another layout than the one it
# hands off.
HANDOFF ?= build/handoff
HANDOFF_LANE_BUILD ?= $(RELEASE_LANE_BUILD)
HANDOFF_LANE_VIEWS ?= $(RELEASE_RX_LANE_VIEWS)
HANDOFF_RX_BUILD ?= $(RELEASE_RX_BUILD)
HANDOFF_RX_DB ?= $(RELEASE_RX_DB)
HANDOFF_RX_NETLIST ?= $(RELEASE_RX_NETLIST)
HANDOFF_LANE_SIGNOFF ?= $(RELEASE_LANE_SIGNOFF)
HANDOFF_RX_SIGNOFF ?= $(RELEASE_RX_SIGNOFF)
HANDOFF_FLAT ?= $(CHECKS_BUILD)/flat
HANDOFF_BUS_PLAN ?= $(HANDOFF_RX_BUILD)/reports/bus_plan.rpt
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

# Top's views
# Release 1.0 was handed off with timing models from the router's nominal extraction, which
# handoff-views writes into HANDOFF_NOMINAL_VIEWS. Release 1.1 takes each model from its corner's
# extraction of the top and the lane's corner view, which handoff-corner-views writes.
HANDOFF_NOMINAL_VIEWS ?= $(HANDOFF).views
HANDOFF_VIEWS_TARGET ?= $(if $(filter 1.0,$(RELEASE)),handoff-views,handoff-corner-views)
HANDOFF_VIEWS ?= $(if $(filter handoff-views,$(HANDOFF_VIEWS_TARGET)),$(HANDOFF_NOMINAL_VIEWS),$(CORNER_RX)/views)

HANDOFF_CORNERS := slow typ fast
HANDOFF_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_FLAT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(foreach start,mean pin,$(mode)_$(corner)_$(start))))

HANDOFF_BUDGETS = $(foreach level,$(HANDOFF_LANE_SIGNOFF) $(HANDOFF_RX_SIGNOFF),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),$(level)/timing/$(mode)/$(corner)/effective.sdc)))
HANDOFF_LANE_INPUTS = $(HANDOFF_LANE_BUILD)/final.v $(HANDOFF_LANE_BUILD)/final.spef $(HANDOFF_LANE_BUILD)/final.def \
  $(HANDOFF_LANE_VIEWS)/cdr_lane.lef $(HANDOFF_LANE_VIEWS)/cdr_lane.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/cdr_lane_$(corner).lib) $(LANE_SDC) $(LANE_SHIFT_SDC)
HANDOFF_RX_INPUTS = $(HANDOFF_RX_BUILD)/final.v $(HANDOFF_RX_BUILD)/final.spef $(HANDOFF_RX_BUILD)/final.def \
  $(HANDOFF_RX_BUILD)/final.gds $(HANDOFF_RX_DB) $(RX_SDC) $(RX_SHIFT_SDC)
HANDOFF_REPORTS = $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF_RX_SIGNOFF)/report.json $(HANDOFF_BUS_PLAN) \
  $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_FLAT)/$(run).setup.rpt $(HANDOFF_FLAT)/$(run).hold.rpt $(HANDOFF_FLAT)/$(run).log)

.PHONY: handoff handoff-inputs handoff-views handoff-bad pin-table pin-table-bad bus-table bus-table-bad

# Check the inputs
# Each sign-off report names the files that it judged with their SHA-256, so the layouts, the top's GDS
# and the lane views must be the ones signed off. The flat timing reads the sign-off folders and must
# be newer than both reports, and the bus plan report names the md5 of the layout that it measured.
handoff-inputs: SHELL := /bin/bash
handoff-inputs:
	@missing=0; for file in $(HANDOFF_LANE_INPUTS) $(HANDOFF_RX_INPUTS) $(HANDOFF_REPORTS) $(HANDOFF_BUDGETS); do \
	  if [ ! -s $$file ]; then echo "handoff: FAIL: missing $$file"; missing=$$((missing + 1)); fi; \
	done; \
	for file in $(HANDOFF_BUDGETS); do \
	  if [ ! -s $$file ]; then \
	    echo "handoff: FAIL: the port budgets are the SDC that each level's sign-off writes and reads, so they exist"; \
	    echo "handoff: only after signoff run $(RELEASE_LANE_CONFIG) and signoff run $(RELEASE_RX_CONFIG) (make signoff)"; \
	    break; \
	  fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL: $$missing inputs missing"; exit 1; fi
	@stale=0; \
	signed() { \
	  local hash=$$(sha256sum $$2 | cut -d ' ' -f 1); \
	  if grep -q "\"[^\"]*/$$(basename $$2)\": \"$$hash\"" $$1; then echo "handoff: $$2 signed off in $$1"; \
	  else echo "handoff: FAIL: $$2 is not the file signed off in $$1"; stale=$$((stale + 1)); fi; \
	}; \
	signed $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF_LANE_BUILD)/final.def; \
	signed $(HANDOFF_RX_SIGNOFF)/report.json $(HANDOFF_RX_BUILD)/final.def; \
	signed $(HANDOFF_RX_SIGNOFF)/report.json $(HANDOFF_RX_BUILD)/final.gds; \
	for file in $(HANDOFF_LANE_VIEWS)/cdr_lane.lef $(HANDOFF_LANE_VIEWS)/cdr_lane.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/cdr_lane_$(corner).lib); do \
	  signed $(HANDOFF_RX_SIGNOFF)/report.json $$file; \
	done; \
	for run in $(HANDOFF_FLAT_RUNS); do \
	  for report in $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF_RX_SIGNOFF)/report.json; do \
	    if [ ! $(HANDOFF_FLAT)/$$run.log -nt $$report ]; then \
	      echo "handoff: FAIL: $(HANDOFF_FLAT)/$$run.log is older than $$report, run make flat-timing"; stale=$$((stale + 1)); fi; \
	  done; \
	done; \
	layout=$$(md5sum $(HANDOFF_RX_BUILD)/final.def | cut -d ' ' -f 1); \
	if [ "$$(sed -n 2p $(HANDOFF_BUS_PLAN))" = "md5 $$layout" ]; then echo "handoff: $(HANDOFF_BUS_PLAN) measured md5 $$layout"; \
	else echo "handoff: FAIL: $(HANDOFF_BUS_PLAN) measured another layout than md5 $$layout, run make bus-plan"; stale=$$((stale + 1)); fi; \
	if [ $$stale -ne 0 ]; then echo "handoff: FAIL: $$stale inputs belong to another layout"; exit 1; fi; \
	echo "handoff: every input is present and belongs to the layouts handed off"

# Write the top's views
# The abstract and each corner's timing model come from the routed top in sessions of their own, and
# the check reads them back against the routed layout. The flat GDS is the streamed GDS with every level
# of its hierarchy flattened into the top cell.
HANDOFF_VIEW_ENV = FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(dir $(HANDOFF_RX_DB))) \
  ABSTRACT_STAGE=$(basename $(notdir $(HANDOFF_RX_DB))) SDC_FILE=$(CURDIR)/$(RX_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(RX_SHIFT_SDC) \
  NETLIST=$(CURDIR)/$(HANDOFF_RX_NETLIST) LANE_VIEWS=$(abspath $(HANDOFF_LANE_VIEWS)) FLOW_HOOKS=$(LAYOUT_HOOKS) \
  ABSTRACT_DIR=$(abspath $(HANDOFF_NOMINAL_VIEWS))
HANDOFF_FLATTEN := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
  top.flatten(True); options = db.SaveLayoutOptions(); options.select_cell(top.cell_index()); layout.write(sys.argv[2], options); \
  print(f"handoff: flattened {top.name} of {sys.argv[1]} into {sys.argv[2]}")

define handoff_view
	@$(HANDOFF_VIEW_ENV) ABSTRACT_VIEW=$(1) $(LAYOUT) flow/cdr_rx/abstract.tcl > $(HANDOFF_NOMINAL_VIEWS)/abstract_$(1).log 2>&1; \
	  status=$$?; grep -E '^(abstract|check): ' $(HANDOFF_NOMINAL_VIEWS)/abstract_$(1).log; \
	  if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_NOMINAL_VIEWS)/abstract_$(1).log; echo "handoff: FAIL: view $(1)"; exit 1; fi
endef

handoff-views:
	@rm -rf $(HANDOFF_NOMINAL_VIEWS) && mkdir -p $(HANDOFF_NOMINAL_VIEWS)
	$(call handoff_view,lef)
	$(call handoff_view,slow)
	$(call handoff_view,typ)
	$(call handoff_view,fast)
	$(call handoff_view,check)
	@$(HANDOFF_PYTHON) -c '$(HANDOFF_FLATTEN)' $(HANDOFF_RX_BUILD)/final.gds $(HANDOFF_NOMINAL_VIEWS)/cdr_rx_flat.gds \
	  > $(HANDOFF_NOMINAL_VIEWS)/flatten.log 2>&1; status=$$?; cat $(HANDOFF_NOMINAL_VIEWS)/flatten.log; \
	  if [ $$status -ne 0 ] || [ ! -s $(HANDOFF_NOMINAL_VIEWS)/cdr_rx_flat.gds ]; then echo "handoff: FAIL: no flat GDS"; exit 1; fi

# Collect the set
# The set is put together beside the old one and replaces it only when complete. The corner views are
# written from the layouts and lane views that the set hands off.
handoff:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-inputs
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(HANDOFF_VIEWS_TARGET) CORNER_RX_BUILD=$(HANDOFF_RX_BUILD) \
	  CORNER_RX_DB=$(HANDOFF_RX_DB) CORNER_RX_LANE_VIEWS=$(HANDOFF_LANE_VIEWS)
	@rm -rf $(HANDOFF).partial && mkdir -p $(HANDOFF).partial/cdr_lane $(HANDOFF).partial/cdr_rx $(HANDOFF).partial/reports/flat
	@set -e; lane=$(HANDOFF).partial/cdr_lane; top=$(HANDOFF).partial/cdr_rx; \
	cp $(HANDOFF_LANE_BUILD)/final.v $$lane/cdr_lane.v; \
	cp $(HANDOFF_LANE_BUILD)/final.spef $$lane/cdr_lane.spef; \
	cp $(HANDOFF_LANE_VIEWS)/cdr_lane.lef $(HANDOFF_LANE_VIEWS)/cdr_lane.gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/cdr_lane_$(corner).lib) $$lane/; \
	cp $(LANE_SDC) $(LANE_SHIFT_SDC) $$lane/; \
	cp $(HANDOFF_RX_BUILD)/final.v $$top/cdr_rx.v; \
	cp $(HANDOFF_RX_BUILD)/final.spef $$top/cdr_rx.spef; \
	cp $(HANDOFF_RX_BUILD)/final.gds $$top/cdr_rx.gds; \
	cp -l $(HANDOFF_VIEWS)/cdr_rx_flat.gds $$top/ 2>/dev/null || cp $(HANDOFF_VIEWS)/cdr_rx_flat.gds $$top/; \
	cp $(HANDOFF_VIEWS)/cdr_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/cdr_rx_$(corner).lib) $$top/; \
	cp $(RX_SDC) $(RX_SHIFT_SDC) $$top/; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_SIGNOFF_CORNERS); do \
	  cp $(HANDOFF_LANE_SIGNOFF)/timing/$$mode/$$corner/effective.sdc $$lane/cdr_lane_$${mode}_$${corner%%_*}.budgets.sdc; \
	  cp $(HANDOFF_RX_SIGNOFF)/timing/$$mode/$$corner/effective.sdc $$top/cdr_rx_$${mode}_$${corner%%_*}.budgets.sdc; \
	done; done; \
	cp $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_FLAT)/$(run).setup.rpt $(HANDOFF_FLAT)/$(run).hold.rpt $(HANDOFF_FLAT)/$(run).log) \
	  $(HANDOFF).partial/reports/flat/; \
	cp $(HANDOFF_BUS_PLAN) $(HANDOFF).partial/reports/; \
	{ echo "commit $(LAYOUT_COMMIT)"; \
	  echo "cdr_lane final.def md5 $$(md5sum $(HANDOFF_LANE_BUILD)/final.def | cut -d ' ' -f 1)"; \
	  echo "cdr_rx final.def md5 $$(md5sum $(HANDOFF_RX_BUILD)/final.def | cut -d ' ' -f 1)"; \
	  cd $(HANDOFF).partial && find cdr_lane cdr_rx reports -type f | sort | xargs md5sum; } > $(HANDOFF).partial/manifest
	@rm -rf $(HANDOFF) && mv $(HANDOFF).partial $(HANDOFF)
	@cd $(HANDOFF) && find . -type f -printf '%12s  %P\n' | sort -k 2
	@echo "handoff: collected $$(find $(HANDOFF) -type f | wc -l) files, $$(du -sh $(HANDOFF) | cut -f 1), in $(HANDOFF)"

# Show that the hand-off refuses missing, stale and bad inputs
# The first two cases run the target on a missing flat timing folder and on a copy of the top's sign-off
# report that names another layout. The other two run the view check on the router's own abstract and on
# the abstract without core_rst_n, from the views that the last hand-off wrote.
HANDOFF_BAD ?= $(HANDOFF).bad
HANDOFF_COMMA := ,

define handoff_refuse
	@echo "handoff: case $(1)"
	@$(2) > $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; grep 'FAIL' $(HANDOFF_BAD)/$(1).log | head -5; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(3)' $(HANDOFF_BAD)/$(1).log; then \
	    echo "handoff: the hand-off passed the case $(1)"; exit 1; fi; \
	  echo "handoff: the hand-off refused the case $(1), as it must"
endef

handoff-bad:
	@test -s $(HANDOFF_VIEWS)/cdr_rx.raw.lef || { echo "handoff: FAIL: no views in $(HANDOFF_VIEWS), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/signoff
	$(call handoff_refuse,missing_flat,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-inputs HANDOFF_FLAT=$(HANDOFF_BAD)/no_flat,missing $(HANDOFF_BAD)/no_flat/)
	@cp -r $(HANDOFF_RX_SIGNOFF)/timing $(HANDOFF_BAD)/signoff/
	@sed -E 's/("[^"]*final.def": ")[0-9a-f]{8}/\100000000/' $(HANDOFF_RX_SIGNOFF)/report.json > $(HANDOFF_BAD)/signoff/report.json
	@if cmp -s $(HANDOFF_RX_SIGNOFF)/report.json $(HANDOFF_BAD)/signoff/report.json; then echo "handoff: the report edit changed nothing"; exit 1; fi
	@touch -r $(HANDOFF_RX_SIGNOFF)/report.json $(HANDOFF_BAD)/signoff/report.json
	$(call handoff_refuse,stale_signoff,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-inputs HANDOFF_RX_SIGNOFF=$(HANDOFF_BAD)/signoff,.*final.def is not the file signed off)
	@mkdir -p $(HANDOFF_BAD)/router $(HANDOFF_BAD)/no_reset
	@cp $(HANDOFF_VIEWS)/cdr_rx_*.lib $(HANDOFF_BAD)/router/ && cp $(HANDOFF_VIEWS)/cdr_rx_*.lib $(HANDOFF_BAD)/no_reset/
	@cp $(HANDOFF_VIEWS)/cdr_rx.raw.lef $(HANDOFF_BAD)/router/cdr_rx.lef
	@sed '/^  PIN core_rst_n$$/,/^  END core_rst_n$$/d' $(HANDOFF_VIEWS)/cdr_rx.lef > $(HANDOFF_BAD)/no_reset/cdr_rx.lef
	@if cmp -s $(HANDOFF_VIEWS)/cdr_rx.lef $(HANDOFF_BAD)/no_reset/cdr_rx.lef; then echo "handoff: the pin edit changed nothing"; exit 1; fi
	$(call handoff_refuse,router_abstract,$(HANDOFF_VIEW_ENV) ABSTRACT_DIR=$(abspath $(HANDOFF_BAD))/router ABSTRACT_VIEW=check $(LAYOUT) flow/cdr_rx/abstract.tcl,cdr_rx.lef: Metal2 not closed)
	$(call handoff_refuse,no_reset_pin,$(HANDOFF_VIEW_ENV) ABSTRACT_DIR=$(abspath $(HANDOFF_BAD))/no_reset ABSTRACT_VIEW=check $(LAYOUT) flow/cdr_rx/abstract.tcl,cdr_rx.lef: 309 signal pins$(HANDOFF_COMMA) 1 missing)
	@echo "handoff: the hand-off refused all four cases, as it must"

# Pin table of the integration notes
# LAYOUT_NAME names the layout in the text where the DEF read is a copy.
LAYOUT_NAME ?=
PIN_TABLE_DEF ?= $(RELEASE_RX_BUILD)/final.def
PIN_TABLE ?= doc/generated/pins.rst

pin-table:
	@python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --sdc $(RX_SDC) --commit $(LAYOUT_COMMIT) --out $(PIN_TABLE) \
	  $(if $(LAYOUT_NAME),--layout-name $(LAYOUT_NAME))

# Show that the pin table refuses a DEF with a pin it cannot read or a bus out of order
# The first copy loses the location of core_clk, the second moves link_sym[5] east of link_sym[70].
PIN_TABLE_BAD ?= build/pin_table_bad

define pin_table_refuse
	@echo "pin_table: case $(1)"
	@if cmp -s $(PIN_TABLE_DEF) $(PIN_TABLE_BAD)/$(1).def; then echo "pin_table: the $(1) edit changed nothing"; exit 1; fi
	@python3 scripts/pin_table.py --def $(PIN_TABLE_BAD)/$(1).def --sdc $(RX_SDC) --commit $(LAYOUT_COMMIT) \
	  --out $(PIN_TABLE_BAD)/$(1).rst > $(PIN_TABLE_BAD)/$(1).log 2>&1; status=$$?; grep FAIL $(PIN_TABLE_BAD)/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(2)' $(PIN_TABLE_BAD)/$(1).log; then \
	    echo "pin_table: the script passed the case $(1)"; exit 1; fi; \
	  echo "pin_table: the script refused the case $(1), as it must"
endef

pin-table-bad:
	@rm -rf $(PIN_TABLE_BAD) && mkdir -p $(PIN_TABLE_BAD)
	@sed '/^    - core_clk + NET/,/;$$/ { /FIXED/d }' $(PIN_TABLE_DEF) > $(PIN_TABLE_BAD)/no_place.def
	$(call pin_table_refuse,no_place,.*cannot read the pin entry .core_clk)
	@sed '/^    - link_sym\[5\] + NET/,/;$$/ s/FIXED ( [0-9]* /FIXED ( 2900000 /' $(PIN_TABLE_DEF) > $(PIN_TABLE_BAD)/out_of_order.def
	$(call pin_table_refuse,out_of_order,link_sym is not in order along the south edge)

# Bus plan table of the specification
BUS_TABLE ?= doc/generated/bus_plan.rst

bus-table:
	@python3 scripts/bus_table.py --report $(BUS_PLAN_REPORT) --commit $(LAYOUT_COMMIT) --out $(BUS_TABLE) \
	  $(if $(LAYOUT_NAME),--layout-name $(LAYOUT_NAME))

# Show that the bus table refuses a failed or incomplete measurement
BUS_TABLE_BAD ?= build/bus_table_bad

define bus_table_refuse
	@echo "bus_table: case $(1)"
	@if cmp -s $(BUS_PLAN_REPORT) $(BUS_TABLE_BAD)/$(1).rpt; then echo "bus_table: the $(1) edit changed nothing"; exit 1; fi
	@python3 scripts/bus_table.py --report $(BUS_TABLE_BAD)/$(1).rpt --commit $(LAYOUT_COMMIT) --out $(BUS_TABLE_BAD)/$(1).rst \
	  > $(BUS_TABLE_BAD)/$(1).log 2>&1; status=$$?; grep FAIL $(BUS_TABLE_BAD)/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(2)' $(BUS_TABLE_BAD)/$(1).log; then \
	    echo "bus_table: the script passed the case $(1)"; exit 1; fi; \
	  echo "bus_table: the script refused the case $(1), as it must"
endef

bus-table-bad:
	@rm -rf $(BUS_TABLE_BAD) && mkdir -p $(BUS_TABLE_BAD)
	@sed '$$ s/^bus_plan: pass:/bus_plan: FAIL: 1 failures:/' $(BUS_PLAN_REPORT) > $(BUS_TABLE_BAD)/failed.rpt
	$(call bus_table_refuse,failed,the measurement did not pass)
	@sed '/^Regions /,/^$$/d' $(BUS_PLAN_REPORT) > $(BUS_TABLE_BAD)/no_regions.rpt
	$(call bus_table_refuse,no_regions,the report has no layer or region shares)
