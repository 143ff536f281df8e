# Lane metal-only ECO on the release 1.1 layout

LANE_MO_BUILD := build/cdr_lane_mo
LANE_MO_LOGS := $(LANE_MO_BUILD)/logs
LANE_MO_START := $(LANE_ECO_BUILD)/3_3_fill.odb
LANE_MO_START_DEF := $(LANE_ECO_BUILD)/final.def
LANE_MO_COMMON := flow/common/flow.tcl flow/common/late.tcl flow/common/eco.tcl flow/common/mo.tcl \
  flow/cdr_lane/config.tcl flow/cdr_lane_mo/config.tcl
LANE_MO_ENV := FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(LANE_MO_BUILD) SDC_FILE=$(CURDIR)/$(LANE_SDC) \
  SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) START_DB=$(CURDIR)/$(LANE_MO_START) \
  START_DEF=$(CURDIR)/$(LANE_MO_START_DEF) FLOW_HOOKS=$(LAYOUT_HOOKS)

# Stamp each stage's inputs by content
# The files of the third argument are stamped without being made, so that no rule here rebuilds the
# release 1.1 layout.
define lane_mo_inputs
$(LANE_MO_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(LANE_MO_LOGS)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage
define lane_mo_stage
$(call lane_mo_inputs,$(1),$(2) flow/cdr_lane_mo/$(3).tcl $(LANE_MO_COMMON),$(5))
$(4): $(LANE_MO_BUILD)/$(1).inputs
	@echo "lane mo: $(1)"
	@start=$$$$(date +%s); $(6) $(LANE_MO_ENV) $(LAYOUT) flow/cdr_lane_mo/$(3).tcl > $(LANE_MO_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z]+: ' $(LANE_MO_LOGS)/$(1).log | grep -v 'stand as they stood'; \
	  echo "lane mo: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(LANE_MO_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

# Rewire the spares and route the touched nets
$(eval $(call lane_mo_stage,1_route,flow/cdr_lane_mo/gates.tcl,route,$(LANE_MO_BUILD)/1_route.odb,$(LANE_MO_START) \
  $(LANE_MO_START_DEF)))

# Extraction, timing and final netlist
$(eval $(call lane_mo_stage,2_final,$(LANE_MO_BUILD)/1_route.odb $(LANE_SDC) $(LANE_SHIFT_SDC),final,$(LANE_MO_BUILD)/final.def))
$(LANE_MO_BUILD)/final.v $(LANE_MO_BUILD)/final.spef: $(LANE_MO_BUILD)/final.def

# Stream the layout
$(eval $(call lane_mo_inputs,3_gds,$(LANE_MO_BUILD)/final.def scripts/stream_gds.py))
$(LANE_MO_BUILD)/final.gds: $(LANE_MO_BUILD)/3_gds.inputs
	@echo "lane mo: 3_gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(LANE_MO_BUILD)/final.def -rd lyt=$(KIT_LYT) -rd out=$@ \
	  -rd lefs="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef" -rd gds="$(KIT_GDS)/sg13g2_stdcell.gds" \
	  > $(LANE_MO_LOGS)/3_gds.log 2>&1; status=$$?; grep '^gds:' $(LANE_MO_LOGS)/3_gds.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Views from the router's extraction, one corner a run
LANE_MO_VIEWS := $(LANE_MO_BUILD)/views
$(eval $(call lane_mo_stage,4_abstract,$(LANE_MO_BUILD)/1_route.odb,views_lef,$(LANE_MO_VIEWS)/cdr_lane.lef))
$(foreach corner,$(LANE_CORNERS),$(eval $(call lane_mo_stage,4_timing_$(corner),$(LANE_MO_BUILD)/1_route.odb \
  $(LANE_MO_BUILD)/final.spef $(LANE_SDC),views_lib,$(LANE_MO_VIEWS)/cdr_lane_$(corner).lib,,VIEW_CORNER=$(corner))))

$(LANE_MO_VIEWS)/cdr_lane.gds: $(LANE_MO_BUILD)/final.gds
	@mkdir -p $(LANE_MO_VIEWS)
	@cp $< $@

$(eval $(call lane_mo_inputs,4_ports,$(MO_LANE_RTL)))
$(LANE_MO_VIEWS)/cdr_lane.ports: $(LANE_MO_BUILD)/4_ports.inputs
	@mkdir -p $(LANE_MO_VIEWS)
	@yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_slang $(MO_LANE_RTL) --top cdr_lane; tee -q -o $@ portlist cdr_lane" > $(LANE_MO_LOGS)/4_ports.log 2>&1 \
	  || { tail -20 $(LANE_MO_LOGS)/4_ports.log; rm -f $@; exit 1; }

LANE_MO_VIEW_FILES := $(LANE_MO_VIEWS)/cdr_lane.lef $(LANE_MO_VIEWS)/cdr_lane.gds $(LANE_MO_VIEWS)/cdr_lane.ports \
  $(foreach corner,$(LANE_CORNERS),$(LANE_MO_VIEWS)/cdr_lane_$(corner).lib)

# Corner views for the top, written from each corner's extraction by the project's corner flow
LANE_MO_CORNER_VIEWS := $(LANE_MO_BUILD)/corner_views/cdr_lane/views
LANE_MO_CORNER_FILES := $(LANE_MO_CORNER_VIEWS)/cdr_lane.lef \
  $(foreach corner,$(LANE_CORNERS),$(LANE_MO_CORNER_VIEWS)/cdr_lane_$(corner).lib)
ifneq ($(CORNER_OUT),$(LANE_MO_BUILD)/corner_views)
$(LANE_MO_CORNER_FILES) &: $(LANE_MO_BUILD)/1_route.odb $(LANE_MO_BUILD)/final.def $(LANE_MO_VIEWS)/cdr_lane.lef \
    $(LANE_MO_VIEWS)/cdr_lane.ports
	@$(MAKE) --no-print-directory corner-lane-views CORNER_LANE_BUILD=$(LANE_MO_BUILD) \
	  CORNER_LANE_DB=$(LANE_MO_BUILD)/1_route.odb CORNER_OUT=$(LANE_MO_BUILD)/corner_views
endif

$(LANE_MO_CORNER_VIEWS)/cdr_lane.gds: $(LANE_MO_BUILD)/final.gds
	@mkdir -p $(LANE_MO_CORNER_VIEWS)
	@cp $< $@

.PHONY: lane-mo lane-mo-views lane-mo-lef lane-mo-lef-bad lane-mo-equivalence lane-mo-equivalence-bad
.PHONY: lane-mo-synth-equivalence lane-mo-scan-shift lane-mo-picture
lane-mo: $(LANE_MO_BUILD)/final.def $(LANE_MO_BUILD)/final.gds

lane-mo-views: $(LANE_MO_VIEW_FILES) $(LANE_MO_CORNER_FILES) $(LANE_MO_CORNER_VIEWS)/cdr_lane.gds lane-mo-lef
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) \
	  VIEWS_DIR=$(LANE_MO_VIEWS) PORTS_FILE=$(LANE_MO_VIEWS)/cdr_lane.ports \
	  openroad -no_init -exit flow/cdr_lane/check_views.tcl > $(LANE_MO_LOGS)/check_views.log 2>&1; \
	  status=$$?; grep '^check:' $(LANE_MO_LOGS)/check_views.log; exit $$status

# Compare the abstract with the released one, which the top is placed and routed around
lane-mo-lef: $(LANE_MO_VIEWS)/cdr_lane.lef
	@tail -n +2 $< > $(LANE_MO_BUILD)/abstract.new.lef
	@tail -n +2 $(LANE_VIEWS)/cdr_lane.lef > $(LANE_MO_BUILD)/abstract.released.lef
	@diff $(LANE_MO_BUILD)/abstract.released.lef $(LANE_MO_BUILD)/abstract.new.lef > $(LANE_MO_BUILD)/abstract.diff; \
	  status=$$?; echo "check: $< differs from the released abstract in $$(grep -c '^[<>]' $(LANE_MO_BUILD)/abstract.diff) lines"; \
	  exit $$status

# Equivalence of the ECO netlist with the patched RTL, in two steps as in release 1.1
LANE_MO_PROVE_RTL = $(PROVE_LANE) cdr_lane $(1) $(MO_BUILD)/cdr_lane/1_synth_stages $(2) $(MO_LANE_RTL)
lane-mo-equivalence: $(LANE_MO_BUILD)/final.v $(MO_LANE_NETLIST)
	@$(PROVE_NETLISTS) cdr_lane $(MO_LANE_NETLIST) $(LANE_MO_BUILD)/final.v $(LANE_MO_BUILD)/equivalence/netlist
	@$(call LANE_MO_PROVE_RTL,$(MO_LANE_NETLIST),$(LANE_MO_BUILD)/equivalence/rtl)

lane-mo-synth-equivalence: $(MO_LANE_NETLIST)
	@$(call LANE_MO_PROVE_RTL,$(MO_LANE_NETLIST),$(LANE_MO_BUILD)/equivalence/rtl)

# Show that the first step fails on the ECO netlist with one rewired pin on a wrong net
# The gate that keeps LANE_STICKY bit 3 then takes the clear in place of its inverse.
lane-mo-equivalence-bad: $(LANE_MO_BUILD)/final.v $(MO_LANE_NETLIST)
	@mkdir -p $(LANE_MO_BUILD)/equivalence
	@sed '/^ *sg13g2_nand2_1 spare_1_0_1_nand2_1 (/,/;/ s/(mo_sticky_clear_n)/(mo_sticky_clear)/' $< > $(LANE_MO_BUILD)/equivalence/wrong_pin.v
	@changed=$$(diff $< $(LANE_MO_BUILD)/equivalence/wrong_pin.v | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "lane mo: the edit changed $$changed lines, not one"; exit 1; fi
	@$(PROVE_NETLISTS) cdr_lane $(MO_LANE_NETLIST) $(LANE_MO_BUILD)/equivalence/wrong_pin.v $(LANE_MO_BUILD)/equivalence/bad; \
	  status=$$?; if [ $$status -ne 1 ]; then \
	    echo "lane mo: the proof ended with $$status on the netlist with spare_1_0_1_nand2_1/B on mo_sticky_clear, not as not equivalent"; exit 1; fi
	@echo "lane mo: the proof refused the netlist with spare_1_0_1_nand2_1/B on mo_sticky_clear, as it must"

# Scan shift through every chain of the ECO netlist
lane-mo-scan-shift: $(LANE_MO_BUILD)/final.v
	@$(SCAN_SHIFT_RUN) lane $(LANE_MO_BUILD)/scan_shift $<

# Picture of the ECO layout, and its small copy for the documents
lane-mo-picture: $(LANE_MO_BUILD)/final.def
	@PICTURE_DEF=$< PICTURE_FILE=$(LANE_MO_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(LANE_MO_LOGS)/picture.log 2>&1
	@echo "lane mo: wrote $(LANE_MO_BUILD)/final.png"
	@mkdir -p doc/figures
	@convert $(LANE_MO_BUILD)/final.png -resize 360x -colors 32 -strip doc/figures/cdr_lane_mo_routed.png
	@echo "lane mo: wrote doc/figures/cdr_lane_mo_routed.png"
