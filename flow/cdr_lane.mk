# Lane flow

LANE_BUILD := build/cdr_lane
LANE_LOGS := $(LANE_BUILD)/logs
LANE_SDC := constraints/cdr_lane_func.sdc
LANE_RTL := $(addprefix rtl/, \
  cdr_lane.sv cdr_transition_vote.sv cdr_loop_filter.sv cdr_pick_shifter.sv cdr_gearbox.sv \
  cdr_comma_align.sv cdr_decode_8b10b.sv cdr_marker_track.sv cdr_elastic_buffer.sv cdr_lane_ring.sv \
  cdr_ring_node.sv cdr_sync.sv cdr_clock_gate.sv cdr_gated_register.sv)
LANE_COMMON := flow/common/flow.tcl flow/cdr_lane/config.tcl $(LAYOUT_HOOKS)/optimization.tcl
LANE_ENV := FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(LANE_BUILD) SDC_FILE=$(CURDIR)/$(LANE_SDC) \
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

# Floorplan, scan swap, pins and power grid
$(eval $(call lane_stage,2_1_floorplan,$(LANE_BUILD)/1_synth.v $(LANE_SDC),floorplan))
$(eval $(call lane_stage,2_2_scan_swap,$(LANE_BUILD)/2_1_floorplan.odb,scan_swap))
$(eval $(call lane_stage,2_3_pins,$(LANE_BUILD)/2_2_scan_swap.odb,pins))
$(eval $(call lane_stage,2_4_pdn,$(LANE_BUILD)/2_3_pins.odb,pdn))

# Placement and scan stitching
$(eval $(call lane_stage,3_1_place_global,$(LANE_BUILD)/2_4_pdn.odb $(LANE_SDC),place_global))
$(eval $(call lane_stage,3_2_scan_stitch,$(LANE_BUILD)/3_1_place_global.odb,scan_stitch))
$(eval $(call lane_stage,3_3_place_detail,$(LANE_BUILD)/3_2_scan_stitch.odb $(LANE_SDC),place_detail))
$(LANE_BUILD)/3_place.def $(LANE_BUILD)/3_place.v: $(LANE_BUILD)/3_3_place_detail.odb

.PHONY: lane-synth lane-place lane-check-floorplan lane-check-floorplan-bad lane-eqcheck lane-early lane-picture lane-ci FORCE
lane-synth: $(LANE_BUILD)/1_synth.v
lane-place: $(LANE_BUILD)/3_3_place_detail.odb

# Floorplan and scan targets
lane-check-floorplan: $(LANE_BUILD)/3_place.def
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) CHECK_DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(LANE_LOGS)/check_floorplan.log 2>&1; status=$$?; grep '^check:' $(LANE_LOGS)/check_floorplan.log; exit $$status

# Show that the check fails on a bad layout
lane-check-floorplan-bad:
	@mkdir -p $(LANE_LOGS)
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) CHECK_DEF=tests/cases/check_floorplan/square_plain_flop.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(LANE_LOGS)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep '^check: FAIL' $(LANE_LOGS)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: outline' $(LANE_LOGS)/check_floorplan_bad.log; then \
	    echo "lane: the floorplan check passed a bad layout"; exit 1; fi; \
	  echo "lane: the floorplan check refused the bad layout, as it must"

# Equivalence of the placed netlist
lane-eqcheck: $(LANE_BUILD)/3_place.v $(LANE_BUILD)/1_synth.v
	@$(PROVE_LANE) cdr_lane $(LANE_BUILD)/3_place.v $(LANE_BUILD)/1_synth_stages $(LANE_BUILD)/eqcheck $(LANE_RTL)

# Constraint checks before routing
lane-early: $(LANE_BUILD)/3_place.def
	signoff run signoff/cdr_lane.toml --early $<

# Picture of the placement
lane-picture: $(LANE_BUILD)/3_place.def
	@PICTURE_DEF=$< PICTURE_FILE=$(LANE_BUILD)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(LANE_LOGS)/picture.log 2>&1
	@echo "lane: wrote $(LANE_BUILD)/3_place.png"

lane-ci: lane-place lane-check-floorplan lane-check-floorplan-bad lane-eqcheck
