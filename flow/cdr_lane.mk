# Lane flow

LANE_BUILD := build/cdr_lane
LANE_LOGS := $(LANE_BUILD)/logs
LANE_SDC := constraints/cdr_lane_func.sdc
LANE_SHIFT_SDC := constraints/cdr_lane_shift.sdc
LANE_RTL := $(addprefix rtl/, \
  cdr_lane.sv cdr_transition_vote.sv cdr_loop_gain_pkg.sv cdr_loop_filter.sv cdr_pick_shifter.sv cdr_gearbox.sv \
  cdr_comma_align.sv cdr_decode_8b10b.sv cdr_marker_track.sv cdr_elastic_buffer.sv cdr_lane_ring.sv \
  cdr_ring_node.sv cdr_sync.sv cdr_clock_gate.sv cdr_gated_register.sv)
LANE_COMMON := flow/common/flow.tcl flow/cdr_lane/config.tcl $(LAYOUT_HOOKS)/optimization.tcl
LANE_ENV := FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(LANE_BUILD) SDC_FILE=$(CURDIR)/$(LANE_SDC) \
  SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) \
  FLOW_HOOKS=$(LAYOUT_HOOKS)

# Stamp each stage's inputs by content
# A stage runs again only when the content of one of its inputs changes, not on a newer time stamp.
define lane_inputs
$(LANE_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(LANE_LOGS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage
define lane_stage
$(call lane_inputs,$(1),$(2) flow/cdr_lane/$(3).tcl $(LANE_COMMON))
$(LANE_BUILD)/$(1).odb: $(LANE_BUILD)/$(1).inputs
	@echo "lane: $(1)"
	@start=$$$$(date +%s); $(LANE_ENV) $(LAYOUT) flow/cdr_lane/$(3).tcl > $(LANE_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z]+: ' $(LANE_LOGS)/$(1).log; \
	  echo "lane: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(LANE_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

# Synthesis
$(eval $(call lane_inputs,1_synth,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl))
$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/1_synth.inputs
	@echo "lane: 1_synth"
	@rm -rf $(LANE_BUILD)/1_synth_stages
	@$(SYNTHESIZE) cdr_lane $@ $(LANE_BUILD)/1_synth_stages $(LANE_SDC) $(LANE_RTL) > $(LANE_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/1_synth.log; rm -f $@; exit 1; }
	@grep -E '^(synth:|cells|registers|area)' $(LANE_LOGS)/1_synth.log

# Floorplan, scan swap, power grid and pins
# Pins follow the grid so that Metal4 pins can keep clear of the stripes.
$(eval $(call lane_stage,2_1_floorplan,$(LANE_BUILD)/1_synth.v $(LANE_SDC),floorplan))
$(eval $(call lane_stage,2_2_scan_swap,$(LANE_BUILD)/2_1_floorplan.odb,scan_swap))
$(eval $(call lane_stage,2_3_pdn,$(LANE_BUILD)/2_2_scan_swap.odb,pdn))
$(eval $(call lane_stage,2_4_pins,$(LANE_BUILD)/2_3_pdn.odb,pins))

# Placement and scan stitching
$(eval $(call lane_stage,3_1_place_global,$(LANE_BUILD)/2_4_pins.odb $(LANE_SDC),place_global))
$(eval $(call lane_stage,3_2_scan_stitch,$(LANE_BUILD)/3_1_place_global.odb,scan_stitch))
$(eval $(call lane_stage,3_3_place_detail,$(LANE_BUILD)/3_2_scan_stitch.odb $(LANE_SDC),place_detail))
$(LANE_BUILD)/3_place.def $(LANE_BUILD)/3_place.v: $(LANE_BUILD)/3_3_place_detail.odb

# Clock trees and repair at both corners
LANE_LATE := flow/common/late.tcl $(LANE_SHIFT_SDC)
$(eval $(call lane_stage,4_1_cts,$(LANE_BUILD)/3_3_place_detail.odb $(LANE_SDC) $(LANE_LATE),cts))

# Routing and fill
$(eval $(call lane_stage,5_1_global_route,$(LANE_BUILD)/4_1_cts.odb $(LANE_SDC) $(LANE_LATE),global_route))
$(eval $(call lane_stage,5_2_detail_route,$(LANE_BUILD)/5_1_global_route.odb $(LANE_SDC) $(LANE_LATE),detail_route))
$(eval $(call lane_stage,5_3_fill,$(LANE_BUILD)/5_2_detail_route.odb $(LANE_SDC) $(LANE_LATE),fill))
$(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef: $(LANE_BUILD)/5_3_fill.odb

# Stream the layout
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds
KIT_LYT := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
$(eval $(call lane_inputs,6_gds,$(LANE_BUILD)/final.def scripts/stream_gds.py))
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/6_gds.inputs
	@echo "lane: 6_gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(LANE_BUILD)/final.def -rd lyt=$(KIT_LYT) -rd out=$@ \
	  -rd lefs="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef" -rd gds="$(KIT_GDS)/sg13g2_stdcell.gds" \
	  > $(LANE_LOGS)/6_gds.log 2>&1; status=$$?; grep '^gds:' $(LANE_LOGS)/6_gds.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

.PHONY: lane-synth lane-place lane-check-floorplan lane-check-floorplan-bad lane-equivalence lane-early lane-picture lane-ci FORCE
.PHONY: lane-synth-equivalence lane-synth-equivalence-bad lane-gate-enable-bad lane-gate-enable-layout-bad
.PHONY: lane-views lane-check-views-bad lane-cts lane-route lane-final
lane-synth: $(LANE_BUILD)/1_synth.v
lane-place: $(LANE_BUILD)/3_3_place_detail.odb
lane-cts: $(LANE_BUILD)/4_1_cts.odb
lane-route: $(LANE_BUILD)/5_2_detail_route.odb
lane-final: $(LANE_BUILD)/5_3_fill.odb $(LANE_BUILD)/final.gds

# Floorplan and scan targets
lane-check-floorplan: $(LANE_BUILD)/3_place.def
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) CHECK_DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(LANE_LOGS)/check_floorplan.log 2>&1; status=$$?; grep '^check:' $(LANE_LOGS)/check_floorplan.log; exit $$status

# Show that the check fails on bad layouts
# The second case is the placed lane with ring_frame_out moved out of the east group.
define lane_refuse
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) CHECK_DEF=$(1) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(LANE_LOGS)/$(2).log 2>&1; \
	  status=$$?; grep -m 5 '^check: FAIL' $(LANE_LOGS)/$(2).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(3)' $(LANE_LOGS)/$(2).log; then \
	    echo "lane: the floorplan check passed $(1)"; exit 1; fi; \
	  echo "lane: the floorplan check refused $(1), as it must"
endef

lane-check-floorplan-bad: $(LANE_BUILD)/3_place.def
	@mkdir -p $(LANE_LOGS)
	$(call lane_refuse,tests/cases/check_floorplan/square_plain_flop.def,check_floorplan_bad,outline)
	@sed '/^    - ring_frame_out /,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 100320 /' $< > $(LANE_BUILD)/moved_pin.def
	$(call lane_refuse,$(LANE_BUILD)/moved_pin.def,check_floorplan_moved_pin,38 east group pins in order)

# Equivalence of the placed netlist
lane-equivalence: $(LANE_BUILD)/3_place.v $(LANE_BUILD)/1_synth.v
	@$(PROVE_LANE) cdr_lane $(LANE_BUILD)/3_place.v $(LANE_BUILD)/1_synth_stages $(LANE_BUILD)/equivalence $(LANE_RTL)

# Show that the clock gates' test enable step refuses a gate whose test enable is not scan_en
# The copy of the netlist has the first RTL gate's SCE on a constant, which the step must not pass.
lane-gate-enable-bad: $(LANE_BUILD)/1_synth.v
	@mkdir -p $(LANE_BUILD)/gate_enable_bad
	@awk '!done && /sg13g2_slgcp_1 .*u_gate.u_cell/ { gate = 1 } gate && /\.SCE\(scan_en\)/ { sub(/\.SCE\(scan_en\)/, ".SCE(1'"'"'b0)"); gate = 0; done = 1 } 1' \
	  $< > $(LANE_BUILD)/gate_enable_bad/netlist.v
	@if cmp -s $< $(LANE_BUILD)/gate_enable_bad/netlist.v; then echo "lane: the gate edit changed nothing"; exit 1; fi
	@echo 'source tools/gate_test_enable.tcl; connect_gate_test_enables $(LANE_BUILD)/gate_enable_bad/netlist.v scan_en' \
	  > $(LANE_BUILD)/gate_enable_bad/run.tcl
	@tclsh $(LANE_BUILD)/gate_enable_bad/run.tcl > $(LANE_BUILD)/gate_enable_bad/run.log 2>&1; status=$$?; \
	  head -1 $(LANE_BUILD)/gate_enable_bad/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q "SCE comes from" $(LANE_BUILD)/gate_enable_bad/run.log; then \
	    echo "lane: the test enable step passed a gate off scan_en"; exit 1; fi; \
	  echo "lane: the test enable step refused the gate off scan_en, as it must"

# Show that the layout's gate check refuses a routed lane with a gate's test enable on a constant
lane-gate-enable-layout-bad: $(LANE_BUILD)/5_3_fill.odb
	@mkdir -p $(LANE_BUILD)/gate_enable_bad
	@FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(LANE_BUILD)/gate_enable_bad CHECK_DB=$(CURDIR)/$< $(LAYOUT) tests/cases/gate_enable_off_scan_en.tcl \
	  > $(LANE_BUILD)/gate_enable_bad/layout.log 2>&1; status=$$?; grep -E '^(case|Error)' $(LANE_BUILD)/gate_enable_bad/layout.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'SCE does not follow scan_en' $(LANE_BUILD)/gate_enable_bad/layout.log; then \
	    echo "lane: the gate check passed a test enable off scan_en"; exit 1; fi; \
	  echo "lane: the gate check refused the test enable off scan_en, as it must"

# Equivalence of the synthesized netlist, clock gates included
lane-synth-equivalence: $(LANE_BUILD)/1_synth.v
	@$(PROVE_LANE) cdr_lane $< $(LANE_BUILD)/1_synth_stages $(LANE_BUILD)/equivalence_synth $(LANE_RTL)

# Show that the proof refuses a netlist in which two inferred clock gates take each other's enables
lane-synth-equivalence-bad: $(LANE_BUILD)/1_synth.v
	@mkdir -p $(LANE_BUILD)/equivalence_bad
	@pair=$$(python3 scripts/gate_pair.py $<) || { echo "$$pair"; exit 1; }; set -- $$pair; \
	  python3 scripts/swap_pin_net.py $< $(LANE_BUILD)/equivalence_bad/swapped.v "$$1" GATE "$$2" GATE
	@$(PROVE_LANE) cdr_lane $(LANE_BUILD)/equivalence_bad/swapped.v $(LANE_BUILD)/1_synth_stages \
	  $(LANE_BUILD)/equivalence_bad/proof $(LANE_RTL); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "lane: the proof ended with $$status on swapped gate enables, not as not equivalent"; exit 1; fi; \
	  echo "lane: the proof refused the swapped gate enables, as it must"

# Views for the top
# Each view is written in a session of its own from the filled database, which it leaves unchanged.
LANE_VIEWS := $(LANE_BUILD)/views
LANE_CORNERS := slow typ fast
LANE_VIEW_FILES := $(LANE_VIEWS)/cdr_lane.lef $(LANE_VIEWS)/cdr_lane.gds $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/cdr_lane_$(corner).lib)

# Write one view in a session of its own
define lane_view
$(call lane_inputs,$(1),$(LANE_BUILD)/5_3_fill.odb $(LANE_BUILD)/final.spef flow/cdr_lane/$(3).tcl $(LANE_COMMON) $(LANE_LATE) $(5))
$(2): $(LANE_BUILD)/$(1).inputs
	@echo "lane: $(1)"
	@$(4) $(LANE_ENV) $(LAYOUT) flow/cdr_lane/$(3).tcl > $(LANE_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z]+: ' $(LANE_LOGS)/$(1).log; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(LANE_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

$(eval $(call lane_view,4_1_abstract,$(LANE_VIEWS)/cdr_lane.lef,views_lef))
$(foreach corner,$(LANE_CORNERS),$(eval $(call lane_view,4_2_timing_$(corner),$(LANE_VIEWS)/cdr_lane_$(corner).lib,views_lib,VIEW_CORNER=$(corner),$(LANE_SDC))))

# Copy the layout
$(LANE_VIEWS)/cdr_lane.gds: $(LANE_BUILD)/final.gds
	@mkdir -p $(LANE_VIEWS)
	@cp $< $@

# List the RTL ports
$(eval $(call lane_inputs,4_3_ports,$(LANE_RTL)))
$(LANE_VIEWS)/cdr_lane.ports: $(LANE_BUILD)/4_3_ports.inputs
	@mkdir -p $(LANE_VIEWS)
	@yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_slang $(LANE_RTL) --top cdr_lane; tee -q -o $@ portlist cdr_lane" > $(LANE_LOGS)/4_3_ports.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/4_3_ports.log; rm -f $@; exit 1; }

# Check that the top can read the views
define lane_check_views
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) VIEWS_DIR=$(1) PORTS_FILE=$(LANE_VIEWS)/cdr_lane.ports \
	  openroad -no_init -exit flow/cdr_lane/check_views.tcl > $(LANE_LOGS)/$(2).log 2>&1
endef

lane-views: $(LANE_VIEW_FILES) $(LANE_VIEWS)/cdr_lane.ports
	$(call lane_check_views,$(LANE_VIEWS),check_views); status=$$?; grep '^check:' $(LANE_LOGS)/check_views.log; exit $$status

# Show that the view check fails on a bad abstract
# The copy has sym_lock turned into an input.
lane-check-views-bad: $(LANE_VIEW_FILES) $(LANE_VIEWS)/cdr_lane.ports
	@rm -rf $(LANE_BUILD)/views_bad
	@cp -r $(LANE_VIEWS) $(LANE_BUILD)/views_bad
	@sed -i '/^  PIN sym_lock$$/,/^  END sym_lock$$/ s/DIRECTION OUTPUT/DIRECTION INPUT/' $(LANE_BUILD)/views_bad/cdr_lane.lef
	$(call lane_check_views,$(LANE_BUILD)/views_bad,check_views_bad); status=$$?; \
	  grep '^check: FAIL' $(LANE_LOGS)/check_views_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: cdr_lane.lef: .* 1 turned, .*sym_lock (input)' $(LANE_LOGS)/check_views_bad.log; then \
	    echo "lane: the view check passed a bad abstract"; exit 1; fi; \
	  echo "lane: the view check refused the bad abstract, as it must"

# Constraint checks before routing
lane-early: $(LANE_BUILD)/3_place.def
	signoff run signoff/cdr_lane.toml --early $< --out build/signoff/cdr_lane.early

# Picture of the placement
lane-picture: $(LANE_BUILD)/final.def
	@PICTURE_DEF=$< PICTURE_FILE=$(LANE_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(LANE_LOGS)/picture.log 2>&1
	@echo "lane: wrote $(LANE_BUILD)/final.png"

lane-ci: lane-place lane-check-floorplan lane-check-floorplan-bad lane-equivalence lane-views lane-check-views-bad
