# Lane ECO on the released layout

LANE_ECO_BUILD := build/cdr_lane_eco
LANE_ECO_LOGS := $(LANE_ECO_BUILD)/logs
LANE_ECO_START := $(LANE_BUILD)/5_3_fill.odb
LANE_ECO_COMMON := flow/common/flow.tcl flow/common/late.tcl flow/common/eco.tcl flow/cdr_lane/config.tcl \
  flow/cdr_lane_eco/config.tcl $(LAYOUT_HOOKS)/optimization.tcl
LANE_ECO_ENV := FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(LANE_ECO_BUILD) SDC_FILE=$(CURDIR)/$(LANE_SDC) \
  SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) START_DB=$(CURDIR)/$(LANE_ECO_START) \
  ECO_NETLIST=$(CURDIR)/$(ECO_LANE_NETLIST) FLOW_HOOKS=$(LAYOUT_HOOKS)

# Stamp each stage's inputs by content
# The files of the third argument are stamped without being made, so that no rule here rebuilds the
# released layout.
define lane_eco_inputs
$(LANE_ECO_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(LANE_ECO_LOGS)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage
define lane_eco_stage
$(call lane_eco_inputs,$(1),$(2) flow/cdr_lane_eco/$(3).tcl $(LANE_ECO_COMMON),$(5))
$(LANE_ECO_BUILD)/$(4): $(LANE_ECO_BUILD)/$(1).inputs
	@echo "lane eco: $(1)"
	@start=$$$$(date +%s); $(LANE_ECO_ENV) $(LAYOUT) flow/cdr_lane_eco/$(3).tcl > $(LANE_ECO_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z]+: ' $(LANE_ECO_LOGS)/$(1).log; \
	  echo "lane eco: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(LANE_ECO_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

# Values of the patched netlist
$(eval $(call lane_eco_stage,1_netlist,$(ECO_LANE_NETLIST),netlist,1_netlist.tcl))

# Patch, spares, placement, repair and global route
# One run of the router holds the incremental route from the first edit to the last. It saves 2_1_patch,
# 2_2_place, 2_3_repair and 2_4_global_route.
LANE_ECO_LATE := $(LANE_SDC) $(LANE_SHIFT_SDC)
$(eval $(call lane_eco_stage,2_patch,$(LANE_ECO_BUILD)/1_netlist.tcl flow/cdr_lane_eco/registers.txt $(LANE_ECO_LATE),patch,2_4_global_route.odb,$(LANE_ECO_START)))

# Detailed route, fill and extraction
$(eval $(call lane_eco_stage,3_1_detail_route,$(LANE_ECO_BUILD)/2_4_global_route.odb $(LANE_ECO_LATE),detail_route,3_1_detail_route.odb))
$(eval $(call lane_eco_stage,3_2_repair,$(LANE_ECO_BUILD)/3_1_detail_route.odb $(LANE_ECO_LATE),repair,3_2_repair.odb))
$(eval $(call lane_eco_stage,3_3_fill,$(LANE_ECO_BUILD)/3_2_repair.odb $(LANE_ECO_LATE),fill,3_3_fill.odb))
$(LANE_ECO_BUILD)/final.def $(LANE_ECO_BUILD)/final.v $(LANE_ECO_BUILD)/final.spef: $(LANE_ECO_BUILD)/3_3_fill.odb

# Stream the layout
$(eval $(call lane_eco_inputs,4_gds,$(LANE_ECO_BUILD)/final.def scripts/stream_gds.py))
$(LANE_ECO_BUILD)/final.gds: $(LANE_ECO_BUILD)/4_gds.inputs
	@echo "lane eco: 4_gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(LANE_ECO_BUILD)/final.def -rd lyt=$(KIT_LYT) -rd out=$@ \
	  -rd lefs="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef" -rd gds="$(KIT_GDS)/sg13g2_stdcell.gds" \
	  > $(LANE_ECO_LOGS)/4_gds.log 2>&1; status=$$?; grep '^gds:' $(LANE_ECO_LOGS)/4_gds.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Views for the top
LANE_ECO_VIEWS := $(LANE_ECO_BUILD)/views
LANE_ECO_VIEW_FILES := $(LANE_ECO_VIEWS)/cdr_lane.lef $(LANE_ECO_VIEWS)/cdr_lane.gds \
  $(foreach corner,$(LANE_CORNERS),$(LANE_ECO_VIEWS)/cdr_lane_$(corner).lib)

define lane_eco_view
$(call lane_eco_inputs,$(1),$(LANE_ECO_BUILD)/3_3_fill.odb $(LANE_ECO_BUILD)/final.spef flow/cdr_lane_eco/$(3).tcl $(LANE_ECO_COMMON) $(5))
$(2): $(LANE_ECO_BUILD)/$(1).inputs
	@echo "lane eco: $(1)"
	@$(4) $(LANE_ECO_ENV) $(LAYOUT) flow/cdr_lane_eco/$(3).tcl > $(LANE_ECO_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z]+: ' $(LANE_ECO_LOGS)/$(1).log; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(LANE_ECO_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

$(eval $(call lane_eco_view,5_1_abstract,$(LANE_ECO_VIEWS)/cdr_lane.lef,views_lef))
$(foreach corner,$(LANE_CORNERS),$(eval $(call lane_eco_view,5_2_timing_$(corner),$(LANE_ECO_VIEWS)/cdr_lane_$(corner).lib,views_lib,VIEW_CORNER=$(corner),$(LANE_SDC))))

$(LANE_ECO_VIEWS)/cdr_lane.gds: $(LANE_ECO_BUILD)/final.gds
	@mkdir -p $(LANE_ECO_VIEWS)
	@cp $< $@

# Corner views for the top
# Each corner's view is written from that corner's extraction of the ECO layout by the project's corner
# flow, into a folder of the ECO's own, with the layout's GDS beside it for the top's stream.
LANE_ECO_CORNER_VIEWS := $(LANE_ECO_BUILD)/corner_views/cdr_lane/views
LANE_ECO_CORNER_FILES := $(LANE_ECO_CORNER_VIEWS)/cdr_lane.lef \
  $(foreach corner,$(LANE_CORNERS),$(LANE_ECO_CORNER_VIEWS)/cdr_lane_$(corner).lib)
# The inner make writes the same files by the rules of scripts/views.mk, so this rule stands aside there.
ifneq ($(CORNER_OUT),$(LANE_ECO_BUILD)/corner_views)
$(LANE_ECO_CORNER_FILES) &: $(LANE_ECO_BUILD)/3_3_fill.odb $(LANE_ECO_BUILD)/final.def $(LANE_ECO_VIEWS)/cdr_lane.lef \
    $(LANE_ECO_VIEWS)/cdr_lane.ports
	@$(MAKE) --no-print-directory corner-lane-views CORNER_LANE_BUILD=$(LANE_ECO_BUILD) \
	  CORNER_LANE_DB=$(LANE_ECO_BUILD)/3_3_fill.odb CORNER_OUT=$(LANE_ECO_BUILD)/corner_views
endif

$(LANE_ECO_CORNER_VIEWS)/cdr_lane.gds: $(LANE_ECO_BUILD)/final.gds
	@mkdir -p $(LANE_ECO_CORNER_VIEWS)
	@cp $< $@

# List the patched RTL's ports
$(eval $(call lane_eco_inputs,5_3_ports,$(ECO_LANE_RTL)))
$(LANE_ECO_VIEWS)/cdr_lane.ports: $(LANE_ECO_BUILD)/5_3_ports.inputs
	@mkdir -p $(LANE_ECO_VIEWS)
	@yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_slang $(ECO_LANE_RTL) --top cdr_lane; tee -q -o $@ portlist cdr_lane" > $(LANE_ECO_LOGS)/5_3_ports.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/5_3_ports.log; rm -f $@; exit 1; }

# Compare the abstract with the released one
# The top is placed and routed around the released abstract, so pins, obstructions and size must stay.
define lane_eco_compare_lef
	@tail -n +2 $(1) > $(LANE_ECO_BUILD)/$(2).new.lef
	@tail -n +2 $(LANE_VIEWS)/cdr_lane.lef > $(LANE_ECO_BUILD)/$(2).released.lef
	@diff $(LANE_ECO_BUILD)/$(2).released.lef $(LANE_ECO_BUILD)/$(2).new.lef > $(LANE_ECO_BUILD)/$(2).diff; \
	  status=$$?; echo "check: $(1) differs from the released abstract in $$(grep -c '^[<>]' $(LANE_ECO_BUILD)/$(2).diff) lines"; \
	  exit $$status
endef

.PHONY: lane-eco lane-eco-views lane-eco-lef lane-eco-lef-bad lane-eco-equivalence lane-eco-equivalence-bad
.PHONY: lane-eco-registers-bad lane-eco-scan-shift lane-eco-picture lane-eco-synth-equivalence
.PHONY: lane-eco-synth-equivalence-bad
lane-eco: $(LANE_ECO_BUILD)/3_3_fill.odb $(LANE_ECO_BUILD)/final.gds

lane-eco-views: $(LANE_ECO_VIEW_FILES) $(LANE_ECO_VIEWS)/cdr_lane.ports lane-eco-lef
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) \
	  VIEWS_DIR=$(LANE_ECO_VIEWS) PORTS_FILE=$(LANE_ECO_VIEWS)/cdr_lane.ports \
	  openroad -no_init -exit flow/cdr_lane/check_views.tcl > $(LANE_ECO_LOGS)/check_views.log 2>&1; \
	  status=$$?; grep '^check:' $(LANE_ECO_LOGS)/check_views.log; exit $$status

lane-eco-lef: $(LANE_ECO_VIEWS)/cdr_lane.lef
	$(call lane_eco_compare_lef,$<,lef_check)

# Show that the comparison fails on an abstract with one pin moved
lane-eco-lef-bad: $(LANE_ECO_VIEWS)/cdr_lane.lef
	@sed '/^  PIN sym_lock$$/,/^  END sym_lock$$/ s/RECT \([0-9.]*\) /RECT 1\1 /' $< > $(LANE_ECO_BUILD)/moved_pin.lef
	@if $(MAKE) --no-print-directory lane-eco-lef-case LEF_CASE=$(LANE_ECO_BUILD)/moved_pin.lef; then \
	  echo "lane eco: the comparison passed an abstract with sym_lock moved"; exit 1; fi
	@echo "lane eco: the comparison refused the abstract with sym_lock moved, as it must"

.PHONY: lane-eco-lef-case
lane-eco-lef-case:
	$(call lane_eco_compare_lef,$(LEF_CASE),lef_case)

# Equivalence of the ECO netlist with the patched RTL
# The proof runs in two steps: the ECO netlist against the patched synthesis register by register, and
# that netlist against the patched RTL. A direct proof of the mixed netlist ran out of time.
LANE_ECO_PROVE_RTL = $(PROVE_LANE) cdr_lane $(1) $(ECO_BUILD)/cdr_lane/1_synth_stages $(2) $(ECO_LANE_RTL)
lane-eco-equivalence: $(LANE_ECO_BUILD)/final.v $(ECO_LANE_NETLIST)
	@$(PROVE_NETLISTS) cdr_lane $(ECO_LANE_NETLIST) $(LANE_ECO_BUILD)/final.v $(LANE_ECO_BUILD)/equivalence/netlist
	@$(call LANE_ECO_PROVE_RTL,$(ECO_LANE_NETLIST),$(LANE_ECO_BUILD)/equivalence/rtl)

# Second step alone, which needs no layout
lane-eco-synth-equivalence: $(ECO_LANE_NETLIST)
	@$(call LANE_ECO_PROVE_RTL,$(ECO_LANE_NETLIST),$(LANE_ECO_BUILD)/equivalence/rtl)

# Show that the second step fails on a patched synthesis with its first NAND gate turned into a NOR
lane-eco-synth-equivalence-bad: $(ECO_LANE_NETLIST)
	@mkdir -p $(LANE_ECO_BUILD)/equivalence
	@sed '0,/sg13g2_nand2_1 / s/sg13g2_nand2_1 /sg13g2_nor2_1 /' $< > $(LANE_ECO_BUILD)/equivalence/synth_nor.v
	@changed=$$(diff $< $(LANE_ECO_BUILD)/equivalence/synth_nor.v | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "lane eco: the edit changed $$changed lines, not one"; exit 1; fi
	@echo "lane eco: $$(diff $< $(LANE_ECO_BUILD)/equivalence/synth_nor.v | grep '^>' | cut -c3- | tr -s ' ')"
	@$(call LANE_ECO_PROVE_RTL,$(LANE_ECO_BUILD)/equivalence/synth_nor.v,$(LANE_ECO_BUILD)/equivalence/synth_bad); \
	  status=$$?; if [ $$status -ne 1 ]; then \
	    echo "lane eco: the proof ended with $$status on the synthesis with a NOR gate, not as not equivalent"; exit 1; fi
	@echo "lane eco: the proof refused the synthesis with a NOR gate, as it must"

# Show that the first step fails on an ECO netlist with one new gate turned from NAND to NOR
lane-eco-equivalence-bad: $(LANE_ECO_BUILD)/final.v $(ECO_LANE_NETLIST)
	@mkdir -p $(LANE_ECO_BUILD)/equivalence
	@sed '0,/sg13g2_nand2_1 eco_/ s/sg13g2_nand2_1 eco_/sg13g2_nor2_1 eco_/' $< > $(LANE_ECO_BUILD)/equivalence/nor.v
	@! cmp -s $< $(LANE_ECO_BUILD)/equivalence/nor.v || { echo "lane eco: the edit changed nothing"; exit 1; }
	@$(PROVE_NETLISTS) cdr_lane $(ECO_LANE_NETLIST) $(LANE_ECO_BUILD)/equivalence/nor.v $(LANE_ECO_BUILD)/equivalence/bad; \
	  status=$$?; if [ $$status -ne 1 ]; then \
	    echo "lane eco: the proof ended with $$status on the netlist with a NOR gate, not as not equivalent"; exit 1; fi
	@echo "lane eco: the proof refused the netlist with a NOR gate, as it must"

# Show that the patch stops at a register that changes but is not listed
LANE_ECO_BAD := $(LANE_ECO_BUILD)/registers_bad
lane-eco-registers-bad: $(LANE_ECO_BUILD)/1_netlist.tcl
	@rm -rf $(LANE_ECO_BAD) && mkdir -p $(LANE_ECO_BAD)
	@cp $< $(LANE_ECO_BAD)/
	@grep -v '^u_vote.transitions ' flow/cdr_lane_eco/registers.txt > $(LANE_ECO_BAD)/registers.txt
	@if $(LANE_ECO_ENV) BUILD_DIR=$(CURDIR)/$(LANE_ECO_BAD) REGISTER_LIST=$(CURDIR)/$(LANE_ECO_BAD)/registers.txt \
	    $(LAYOUT) flow/cdr_lane_eco/patch.tcl > $(LANE_ECO_BAD)/patch.log 2>&1; then \
	  echo "lane eco: the patch went on without u_vote.transitions in the list"; exit 1; fi
	@grep -E '^eco: FAIL' $(LANE_ECO_BAD)/patch.log
	@grep -q 'u_vote.transitions changes (new) but is not listed' $(LANE_ECO_BAD)/patch.log || \
	  { echo "lane eco: the patch failed for another reason"; tail -5 $(LANE_ECO_BAD)/patch.log; exit 1; }
	@echo "lane eco: the patch refused the list without u_vote.transitions, as it must"

# Scan shift through every chain of the ECO netlist
lane-eco-scan-shift: $(LANE_ECO_BUILD)/final.v
	@$(SCAN_SHIFT_RUN) lane $(LANE_ECO_BUILD)/scan_shift $<

# Picture of the ECO layout
lane-eco-picture: $(LANE_ECO_BUILD)/final.def
	@PICTURE_DEF=$< PICTURE_FILE=$(LANE_ECO_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(LANE_ECO_LOGS)/picture.log 2>&1
	@echo "lane eco: wrote $(LANE_ECO_BUILD)/final.png"

# Frozen exceptions and change bounds, written from the patch reports
LANE_ECO_FROZEN := signoff/cdr_lane_eco.frozen.toml
LANE_ECO_FROZEN_WRITE := python3 scripts/eco_frozen.py --target lane-eco-frozen $(LANE_ECO_BUILD)

.PHONY: lane-eco-frozen lane-eco-frozen-check lane-eco-frozen-bad
lane-eco-frozen: $(LANE_ECO_BUILD)/3_2_repair.odb
	@$(LANE_ECO_FROZEN_WRITE) $(LANE_ECO_FROZEN)

lane-eco-frozen-check: $(LANE_ECO_BUILD)/3_2_repair.odb
	@$(LANE_ECO_FROZEN_WRITE) $(LANE_ECO_BUILD)/frozen.toml --check $(LANE_ECO_FROZEN)

# Show that the check fails on a committed file that lacks one swept gate
lane-eco-frozen-bad: $(LANE_ECO_BUILD)/3_2_repair.odb
	@sed '0,/^  "_[0-9]*_", / s/^  "_[0-9]*_", /  /' $(LANE_ECO_FROZEN) > $(LANE_ECO_BUILD)/frozen_stale.toml
	@! cmp -s $(LANE_ECO_FROZEN) $(LANE_ECO_BUILD)/frozen_stale.toml || { echo "lane eco: the edit changed nothing"; exit 1; }
	@if $(LANE_ECO_FROZEN_WRITE) $(LANE_ECO_BUILD)/frozen_bad.toml --check $(LANE_ECO_BUILD)/frozen_stale.toml \
	    > $(LANE_ECO_BUILD)/frozen_bad.log 2>&1; then \
	  echo "lane eco: the check passed a file without one swept gate"; exit 1; fi
	@grep -E '^frozen: FAIL|^[-+] ' $(LANE_ECO_BUILD)/frozen_bad.log
	@grep -q 'is stale' $(LANE_ECO_BUILD)/frozen_bad.log || \
	  { echo "lane eco: the check failed for another reason"; tail -5 $(LANE_ECO_BUILD)/frozen_bad.log; exit 1; }
	@echo "lane eco: the check refused the file without one swept gate, as it must"
