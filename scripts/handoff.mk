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
# Each timing model comes from its corner's extraction of the top and the lane's corner view, which
# handoff-corner-views writes. handoff-views writes models from the router's nominal extraction into
# HANDOFF_NOMINAL_VIEWS, for comparison only.
HANDOFF_NOMINAL_VIEWS ?= $(HANDOFF).views
HANDOFF_VIEWS_TARGET ?= handoff-corner-views
HANDOFF_VIEWS ?= $(if $(filter handoff-views,$(HANDOFF_VIEWS_TARGET)),$(HANDOFF_NOMINAL_VIEWS),$(CORNER_RX)/views)

# Parasitics of each level
# With the corner models the set carries each level's SPEF of each corner from the extraction that
# wrote that corner's Liberty, in place of the router's nominal SPEF. The lane's come from the folder
# of its corner views (parasitics beside views), the top's from the extraction of handoff-corner-views.
# HANDOFF_LANE_FLOW and HANDOFF_RX_FLOW name the targets that build each level's layout and views.
HANDOFF_SPEF ?= $(if $(filter handoff-views,$(HANDOFF_VIEWS_TARGET)),nominal,corner)
HANDOFF_LANE_CORNER ?= $(patsubst %/,%,$(dir $(HANDOFF_LANE_VIEWS)))
HANDOFF_RX_CORNER ?= $(CORNER_RX)
HANDOFF_LANE_FLOW ?= lane-views lane-mode-views
HANDOFF_RX_FLOW ?= rx-gds

HANDOFF_CORNERS := slow typ fast
HANDOFF_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_FLAT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(foreach start,mean pin,$(mode)_$(corner)_$(start))))

HANDOFF_BUDGETS = $(foreach level,$(HANDOFF_LANE_SIGNOFF) $(HANDOFF_RX_SIGNOFF),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),$(level)/timing/$(mode)/$(corner)/effective.sdc)))
HANDOFF_LANE_INPUTS = $(HANDOFF_LANE_BUILD)/final.v $(HANDOFF_LANE_BUILD)/final.def \
  $(if $(filter nominal,$(HANDOFF_SPEF)),$(HANDOFF_LANE_BUILD)/final.spef,$(HANDOFF_LANE_CORNER)/layout.md5) \
  $(HANDOFF_LANE_VIEWS)/cdr_lane.lef $(HANDOFF_LANE_VIEWS)/cdr_lane.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/cdr_lane_$(corner).lib) $(HANDOFF_MODE_LIBS) \
  $(LANE_SDC) $(LANE_SHIFT_SDC)
HANDOFF_RX_INPUTS = $(HANDOFF_RX_BUILD)/final.v $(HANDOFF_RX_BUILD)/final.def \
  $(if $(filter nominal,$(HANDOFF_SPEF)),$(HANDOFF_RX_BUILD)/final.spef) \
  $(HANDOFF_RX_BUILD)/final.gds $(HANDOFF_RX_DB) $(RX_SDC) $(RX_SHIFT_SDC)
HANDOFF_REPORTS = $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF_RX_SIGNOFF)/report.json $(HANDOFF_BUS_PLAN) \
  $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_FLAT)/$(run).setup.rpt $(HANDOFF_FLAT)/$(run).hold.rpt $(HANDOFF_FLAT)/$(run).log)

# Lane views of the other modes
# The lane's shift-mode views are handed off beside the functional ones. The top's main
# sign-off reads one Liberty a corner for the lane, the functional one, so these carry no sign-off hash.
HANDOFF_MODE_LIBS = $(call corner_mode_libs,$(HANDOFF_LANE_VIEWS))

.PHONY: handoff handoff-inputs handoff-spef handoff-mode-views handoff-views handoff-bad pin-table pin-table-bad
.PHONY: bus-table bus-table-bad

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

# Check the corner parasitics
# Each level's corner folder names the md5 of the layout that it extracted, and each SPEF must be
# newer than that stamp and name its level, so that it cannot come from an earlier layout in the same
# folder. The top's parasitics exist only after handoff-corner-views.
handoff-spef: SHELL := /bin/bash
handoff-spef:
	@stale=0; \
	extracted() { \
	  local layout=$$(md5sum $$3 | cut -d ' ' -f 1); \
	  if [ ! -s $$2/layout.md5 ] || ! grep -q "^$$layout " $$2/layout.md5; then \
	    echo "handoff: FAIL: $$2 was extracted from another layout than $$3 (md5 $$layout)"; stale=$$((stale + 1)); return; fi; \
	  for spef in $(foreach corner,$(HANDOFF_CORNERS),$$2/parasitics/$(CORNER_NAME_$(corner)).spef); do \
	    if [ ! -s $$spef ]; then echo "handoff: FAIL: missing $$spef"; stale=$$((stale + 1)); \
	    elif [ ! $$spef -nt $$2/layout.md5 ]; then echo "handoff: FAIL: $$spef is older than $$2/layout.md5"; stale=$$((stale + 1)); \
	    elif ! head -5 $$spef | grep -q "^\*DESIGN \"$$1\""; then echo "handoff: FAIL: $$spef is not an extraction of $$1"; stale=$$((stale + 1)); \
	    else echo "handoff: $$spef extracted from $$3"; fi; \
	  done; \
	}; \
	extracted cdr_lane $(HANDOFF_LANE_CORNER) $(HANDOFF_LANE_BUILD)/final.def; \
	extracted cdr_rx $(HANDOFF_RX_CORNER) $(HANDOFF_RX_BUILD)/final.def; \
	if [ $$stale -ne 0 ]; then echo "handoff: FAIL: $$stale corner parasitics missing or of another layout"; exit 1; fi

# Check the lane views of the other modes
# Each must carry its own library name, and the constraints that its run copied beside it must be the
# committed ones of its mode without the driving cells. It must also be newer than the lane's layout
# stamp and its corner's SPEF, which handoff-spef ties to the layout handed off.
handoff-mode-views: SHELL := /bin/bash
handoff-mode-views:
	@stale=0; \
	for mode in $(CORNER_MODES); do for entry in $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(CORNER_NAME_$(corner))); do \
	  lib=$(HANDOFF_LANE_VIEWS)/cdr_lane_$${mode}_$${entry%%:*}.lib; sdc=$${lib%.lib}.sdc; \
	  spef=$(HANDOFF_LANE_CORNER)/parasitics/$${entry#*:}.spef; committed=constraints/cdr_lane_$$mode.sdc; faults=0; \
	  if [ ! -s $$lib ]; then echo "handoff: FAIL: missing $$lib"; stale=$$((stale + 1)); continue; fi; \
	  name=$$(sed -n 's/^library *( *\([A-Za-z0-9_]*\) *) *{.*/\1/p' $$lib | head -1); \
	  if [ "$$name" != cdr_lane_$${mode}_$${entry%%:*} ]; then \
	    echo "handoff: FAIL: $$lib is the library $${name:-(none)}, not cdr_lane_$${mode}_$${entry%%:*}"; faults=$$((faults + 1)); fi; \
	  if ! { grep -Ev '^[[:space:]]*set_driving_cell([[:space:]]|$$)' $$committed; echo; } | cmp -s - $$sdc; then \
	    echo "handoff: FAIL: $$lib was not written from $$committed"; faults=$$((faults + 1)); fi; \
	  for older in $(HANDOFF_LANE_CORNER)/layout.md5 $$spef; do \
	    if [ ! $$lib -nt $$older ]; then echo "handoff: FAIL: $$lib is older than $$older"; faults=$$((faults + 1)); fi; \
	  done; \
	  if [ $$faults -eq 0 ]; then echo "handoff: $$lib written from $$committed and $$spef"; fi; \
	  stale=$$((stale + faults)); \
	done; done; \
	if [ $$stale -ne 0 ]; then echo "handoff: FAIL: $$stale faults in the lane views of other modes"; exit 1; fi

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
# written from the layouts and lane views that the set hands off. Each file is copied with take, which
# adds its line to README: the file, the target that wrote it, the layout it belongs to and its source.
HANDOFF_LAYOUT_lane = cdr_lane $(shell md5sum $(HANDOFF_LANE_BUILD)/final.def 2>/dev/null | cut -c 1-8)
HANDOFF_LAYOUT_top = cdr_rx $(shell md5sum $(HANDOFF_RX_BUILD)/final.def 2>/dev/null | cut -c 1-8)

handoff:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-inputs
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(HANDOFF_VIEWS_TARGET) CORNER_RX_BUILD=$(HANDOFF_RX_BUILD) \
	  CORNER_RX_DB=$(HANDOFF_RX_DB) CORNER_RX_LANE_VIEWS=$(HANDOFF_LANE_VIEWS)
	$(if $(filter corner,$(HANDOFF_SPEF)),@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-spef)
	$(if $(CORNER_MODES),@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-mode-views)
	@rm -rf $(HANDOFF).partial && mkdir -p $(HANDOFF).partial/cdr_lane $(HANDOFF).partial/cdr_rx $(HANDOFF).partial/reports/flat
	@set -e; set=$(HANDOFF).partial; lane=$$set/cdr_lane; top=$$set/cdr_rx; \
	take() { \
	  if [ "$$1" = link ]; then shift; cp -l $$3 $$4 2>/dev/null || cp $$3 $$4; else cp $$3 $$4; fi; \
	  printf '%-40s  %-38s  %-18s  %s\n' "$${4#$$set/}" "$$1" "$$2" "$$3" >> $$set/README.files; \
	}; \
	take "make $(HANDOFF_LANE_FLOW)" "$(HANDOFF_LAYOUT_lane)" $(HANDOFF_LANE_BUILD)/final.v $$lane/cdr_lane.v; \
	for file in cdr_lane.lef cdr_lane.gds $(foreach corner,$(HANDOFF_CORNERS),cdr_lane_$(corner).lib); do \
	  take "make $(HANDOFF_LANE_FLOW)" "$(HANDOFF_LAYOUT_lane)" $(HANDOFF_LANE_VIEWS)/$$file $$lane/$$file; \
	done; \
	for file in $(notdir $(HANDOFF_MODE_LIBS)); do \
	  take "make lane-mode-views" "$(HANDOFF_LAYOUT_lane)" $(HANDOFF_LANE_VIEWS)/$$file $$lane/$$file; \
	done; \
	take "make $(HANDOFF_RX_FLOW)" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_RX_BUILD)/final.v $$top/cdr_rx.v; \
	take "make $(HANDOFF_RX_FLOW)" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_RX_BUILD)/final.gds $$top/cdr_rx.gds; \
	take link "make $(HANDOFF_VIEWS_TARGET)" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_VIEWS)/cdr_rx_flat.gds $$top/cdr_rx_flat.gds; \
	for file in cdr_rx.lef $(foreach corner,$(HANDOFF_CORNERS),cdr_rx_$(corner).lib); do \
	  take "make $(HANDOFF_VIEWS_TARGET)" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_VIEWS)/$$file $$top/$$file; \
	done; \
	for corner in $(HANDOFF_SIGNOFF_CORNERS); do \
	  if [ "$(HANDOFF_SPEF)" = corner ]; then \
	    take "make $(HANDOFF_LANE_FLOW)" "$(HANDOFF_LAYOUT_lane)" $(HANDOFF_LANE_CORNER)/parasitics/$$corner.spef \
	      $$lane/cdr_lane_$${corner%%_*}.spef; \
	    take "make $(HANDOFF_VIEWS_TARGET)" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_RX_CORNER)/parasitics/$$corner.spef \
	      $$top/cdr_rx_$${corner%%_*}.spef; \
	  fi; \
	done; \
	if [ "$(HANDOFF_SPEF)" = nominal ]; then \
	  take "make $(HANDOFF_LANE_FLOW)" "$(HANDOFF_LAYOUT_lane)" $(HANDOFF_LANE_BUILD)/final.spef $$lane/cdr_lane.spef; \
	  take "make $(HANDOFF_RX_FLOW)" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_RX_BUILD)/final.spef $$top/cdr_rx.spef; \
	fi; \
	for file in $(LANE_SDC) $(LANE_SHIFT_SDC); do take committed - $$file $$lane/$$(basename $$file); done; \
	for file in $(RX_SDC) $(RX_SHIFT_SDC); do take committed - $$file $$top/$$(basename $$file); done; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_SIGNOFF_CORNERS); do \
	  take "signoff run $(RELEASE_LANE_CONFIG)" "$(HANDOFF_LAYOUT_lane)" $(HANDOFF_LANE_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	    $$lane/cdr_lane_$${mode}_$${corner%%_*}.budgets.sdc; \
	  take "signoff run $(RELEASE_RX_CONFIG)" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_RX_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	    $$top/cdr_rx_$${mode}_$${corner%%_*}.budgets.sdc; \
	done; done; \
	for file in $(foreach run,$(HANDOFF_FLAT_RUNS),$(run).setup.rpt $(run).hold.rpt $(run).log); do \
	  take "make flat-timing" "both levels" $(HANDOFF_FLAT)/$$file $$set/reports/flat/$$file; \
	done; \
	take "make bus-plan" "$(HANDOFF_LAYOUT_top)" $(HANDOFF_BUS_PLAN) $$set/reports/bus_plan.rpt; \
	{ echo "Hand-off set of cdr_rx, release $(RELEASE), commit $(LAYOUT_COMMIT)"; \
	  echo; \
	  echo "cdr_lane final.def md5 $$(md5sum $(HANDOFF_LANE_BUILD)/final.def | cut -d ' ' -f 1), $(HANDOFF_LANE_BUILD)"; \
	  echo "cdr_rx final.def md5 $$(md5sum $(HANDOFF_RX_BUILD)/final.def | cut -d ' ' -f 1), $(HANDOFF_RX_BUILD)"; \
	  echo "SPEF and Liberty files: $(if $(filter corner,$(HANDOFF_SPEF)),each corner's own extraction,the router's nominal extraction)"; \
	  $(if $(CORNER_MODES),echo "Lane timing views of the func mode: cdr_lane_CORNER.lib from $(LANE_SDC)"; \
	  $(foreach mode,$(CORNER_MODES),echo "Lane timing views of the $(mode) mode: cdr_lane_$(mode)_CORNER.lib from constraints/cdr_lane_$(mode).sdc";) \
	  echo "Each lane view was written alone from its corner's extraction. The sign-off reads the func views in"; \
	  echo "every mode$(HANDOFF_COMMA) and make hier-flat holds each mode's own views to flat timing in that mode."; ) \
	  echo; \
	  printf '%-40s  %-38s  %-18s  %s\n' File "Written by" Layout Source; \
	  sort $$set/README.files; } > $$set/README; \
	rm $$set/README.files; \
	{ echo "commit $(LAYOUT_COMMIT)"; \
	  echo "cdr_lane final.def md5 $$(md5sum $(HANDOFF_LANE_BUILD)/final.def | cut -d ' ' -f 1)"; \
	  echo "cdr_rx final.def md5 $$(md5sum $(HANDOFF_RX_BUILD)/final.def | cut -d ' ' -f 1)"; \
	  cd $$set && find cdr_lane cdr_rx reports -type f | sort | xargs md5sum; } > $$set/manifest
	@rm -rf $(HANDOFF) && mv $(HANDOFF).partial $(HANDOFF)
	@cd $(HANDOFF) && find . -type f -printf '%12s  %P\n' | sort -k 2
	@echo "handoff: collected $$(find $(HANDOFF) -type f | wc -l) files, $$(du -sh $(HANDOFF) | cut -f 1), in $(HANDOFF)"

# Show that the hand-off refuses missing, stale and bad inputs
# The first two cases run the target on a missing flat timing folder and on a copy of the top's sign-off
# report that names another layout. The other two run the view check on the router's own abstract and on
# the abstract without core_rst_n, from the views that the last hand-off wrote. With corner parasitics a
# fifth case gives the lane's corner folder a stamp that names another layout, with its SPEF files unchanged.
# Where the lane has views of other modes, the last case hands off the functional slow view as the shift one.
HANDOFF_BAD ?= $(HANDOFF).bad
HANDOFF_COMMA := ,
HANDOFF_BAD_CASES = $(word $(words 1 2 3 4 $(filter corner,$(HANDOFF_SPEF)) $(if $(CORNER_MODES),modes)),one two three four five six)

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
	$(if $(filter corner,$(HANDOFF_SPEF)),$(handoff_bad_spef))
	$(if $(CORNER_MODES),$(handoff_bad_mode))
	@echo "handoff: the hand-off refused all $(HANDOFF_BAD_CASES) cases, as it must"

# Refuse corner parasitics of another layout
define handoff_bad_spef
	@mkdir -p $(HANDOFF_BAD)/lane_corner
	@ln -sfn $(abspath $(HANDOFF_LANE_CORNER))/parasitics $(HANDOFF_BAD)/lane_corner/parasitics
	@sed -E '1 s/^[0-9a-f]{8}/00000000/' $(HANDOFF_LANE_CORNER)/layout.md5 > $(HANDOFF_BAD)/lane_corner/layout.md5
	@if cmp -s $(HANDOFF_LANE_CORNER)/layout.md5 $(HANDOFF_BAD)/lane_corner/layout.md5; then echo "handoff: the stamp edit changed nothing"; exit 1; fi
	@touch -r $(HANDOFF_LANE_CORNER)/layout.md5 $(HANDOFF_BAD)/lane_corner/layout.md5
	$(call handoff_refuse,stale_spef,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-spef HANDOFF_LANE_CORNER=$(HANDOFF_BAD)/lane_corner,$(HANDOFF_BAD)/lane_corner was extracted from another layout)
endef

# Refuse a functional view handed off under a shift-mode name
# The copy of the lane views holds the functional slow view and its constraints as the shift-mode ones.
define handoff_bad_mode
	@rm -rf $(HANDOFF_BAD)/mode_views && mkdir -p $(HANDOFF_BAD)/mode_views
	@for file in $(HANDOFF_LANE_VIEWS)/cdr_lane_*; do ln -s $(abspath $(HANDOFF_LANE_VIEWS))/$$(basename $$file) $(HANDOFF_BAD)/mode_views/; done
	@rm $(HANDOFF_BAD)/mode_views/cdr_lane_shift_slow.lib $(HANDOFF_BAD)/mode_views/cdr_lane_shift_slow.sdc
	@cp $(HANDOFF_LANE_VIEWS)/cdr_lane_slow.lib $(HANDOFF_BAD)/mode_views/cdr_lane_shift_slow.lib
	@cp $(HANDOFF_LANE_VIEWS)/cdr_lane_slow.sdc $(HANDOFF_BAD)/mode_views/cdr_lane_shift_slow.sdc
	$(call handoff_refuse,functional_as_shift,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-mode-views HANDOFF_LANE_VIEWS=$(HANDOFF_BAD)/mode_views HANDOFF_LANE_CORNER=$(HANDOFF_LANE_CORNER),.*cdr_lane_shift_slow.lib is the library cdr_lane_slow)
endef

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

# Timing figures of the integration notes
# The flat timing is run again on the sign-off folders of RELEASE, and the top's models are written from
# its corner extraction where they are older than the layout. The models are made in the recipe, because
# scripts/views.mk, which names them, is read after this file. LANE_LAYOUT_NAME and LAYOUT_NAME name the
# DEF files in the text where those read are copies.
LANE_LAYOUT_NAME ?=
INTEGRATION_FLAT ?= $(CHECKS_BUILD)/flat
INTEGRATION_CORNER ?= $(CORNER_RX)
INTEGRATION_CLOCKS ?= doc/generated/insertion_delay.rst
INTEGRATION_PINS ?= doc/generated/pin_timing.rst
INTEGRATION_CHECK = python3 scripts/integration_timing.py --lane-def $(RELEASE_LANE_BUILD)/final.def \
  --top-def $(RELEASE_RX_BUILD)/final.def --lane-report $(RELEASE_LANE_SIGNOFF)/report.json \
  --top-report $(RELEASE_RX_SIGNOFF)/report.json --commit $(LAYOUT_COMMIT)

.PHONY: integration-timing integration-timing-bad

integration-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(CORNER_RX_MODELS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing
	@$(INTEGRATION_CHECK) --flat $(INTEGRATION_FLAT) --corner $(INTEGRATION_CORNER) \
	  --clocks-out $(INTEGRATION_CLOCKS) --pins-out $(INTEGRATION_PINS) \
	  $(if $(LANE_LAYOUT_NAME),--lane-name $(LANE_LAYOUT_NAME)) $(if $(LAYOUT_NAME),--top-name $(LAYOUT_NAME))

# Show that the figures are refused from a log without its link line and from logs older than the layout
INTEGRATION_BAD ?= build/integration_timing_bad

define integration_refuse
	@echo "integration: case $(1)"
	@$(INTEGRATION_CHECK) --flat $(INTEGRATION_BAD)/$(1) --corner $(INTEGRATION_CORNER) --clocks-out $(INTEGRATION_BAD)/$(1).clocks.rst \
	  --pins-out $(INTEGRATION_BAD)/$(1).pins.rst > $(INTEGRATION_BAD)/$(1).log 2>&1; status=$$?; grep FAIL $(INTEGRATION_BAD)/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(2)' $(INTEGRATION_BAD)/$(1).log; then \
	    echo "integration: the script passed the case $(1)"; exit 1; fi; \
	  echo "integration: the script refused the case $(1), as it must"
endef

integration-timing-bad:
	@rm -rf $(INTEGRATION_BAD) && mkdir -p $(INTEGRATION_BAD)/no_link $(INTEGRATION_BAD)/old
	@cp -p $(INTEGRATION_FLAT)/func_*.log $(INTEGRATION_BAD)/no_link/ && cp -p $(INTEGRATION_FLAT)/func_*.log $(INTEGRATION_BAD)/old/
	@sed -i '/^flat: pass: func slow pin: link setup/d' $(INTEGRATION_BAD)/no_link/func_slow_pin.log
	@if cmp -s $(INTEGRATION_FLAT)/func_slow_pin.log $(INTEGRATION_BAD)/no_link/func_slow_pin.log; then \
	  echo "integration: the log edit changed nothing"; exit 1; fi
	@touch -r $(INTEGRATION_FLAT)/func_slow_pin.log $(INTEGRATION_BAD)/no_link/func_slow_pin.log
	$(call integration_refuse,no_link,.*func_slow_pin.log: 0 link setup lines)
	@touch -r $(RELEASE_RX_SIGNOFF)/report.json $(INTEGRATION_BAD)/old/func_slow_pin.log
	$(call integration_refuse,old,.*func_slow_pin.log is older than .*report.json)
	@echo "integration: the script refused both cases, as it must"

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
