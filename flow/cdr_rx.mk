# Top flow

RX_BUILD := build/cdr_rx
RX_LOGS := $(RX_BUILD)/logs
RX_SDC := constraints/cdr_rx_func.sdc
RX_NETLIST := $(RX_BUILD)/synth/cdr_rx.v
RX_RTL := $(addprefix rtl/, \
  cdr_sync.sv cdr_reset_sync.sv cdr_clock_gate.sv cdr_gated_register.sv cdr_ring_node.sv cdr_deskew_ram.sv \
  cdr_deskew_lane.sv cdr_align_ctrl.sv cdr_lane_order.sv cdr_ring_root.sv cdr_lane.sv cdr_sample_hold.sv cdr_rx.sv)

# Lane views
# The views are read as they stand, never built from here, because the lane's own flow and make
# lane-mode-views own them. Each is written from its corner's extraction in a session of its own. Point
# RX_LANE_VIEWS at another folder to run the top against other views. A missing view stops the stage.
RX_LANE_VIEWS ?= build/corner_views/cdr_lane/views
RX_VIEWS := $(RX_LANE_VIEWS)/cdr_lane.lef $(RX_LANE_VIEWS)/cdr_lane_slow.lib

RX_COMMON := flow/common/flow.tcl flow/common/late.tcl flow/cdr_rx/config.tcl $(LAYOUT_HOOKS)/optimization.tcl
RX_SHIFT_SDC := constraints/cdr_rx_shift.sdc
RX_ENV := FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(RX_BUILD) SDC_FILE=$(CURDIR)/$(RX_SDC) \
  SHIFT_SDC_FILE=$(CURDIR)/$(RX_SHIFT_SDC) NETLIST=$(CURDIR)/$(RX_NETLIST) LANE_VIEWS=$(abspath $(RX_LANE_VIEWS)) \
  FLOW_HOOKS=$(LAYOUT_HOOKS)

# Stamp each stage's inputs by content
# A stage runs again only when the content of one of its inputs changes, not on a newer time stamp. The
# files of the third argument are stamped without being made.
define rx_inputs
$(RX_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(RX_LOGS)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage
define rx_stage
$(call rx_inputs,$(1),$(2) flow/cdr_rx/$(3).tcl $(RX_COMMON),$(4))
$(RX_BUILD)/$(1).odb: $(RX_BUILD)/$(1).inputs
	@echo "top: $(1)"
	@start=$$$$(date +%s); $(RX_ENV) $(LAYOUT) flow/cdr_rx/$(3).tcl > $(RX_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z_]+: ' $(RX_LOGS)/$(1).log; \
	  echo "top: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(RX_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

# Synthesis of the top's own logic
$(eval $(call rx_inputs,1_synth,$(RX_RTL) $(RX_SDC) tools/synth_top.tcl))
$(RX_NETLIST): $(RX_BUILD)/1_synth.inputs
	@echo "top: 1_synth"
	@mkdir -p $(dir $@)
	@rm -rf $(RX_BUILD)/synth/stages
	@$(SYNTHESIZE_TOP) cdr_rx $@ $(RX_BUILD)/synth/stages $(RX_SDC) cdr_lane $(RX_RTL) > $(RX_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(RX_LOGS)/1_synth.log; rm -f $@; exit 1; }
	@grep -E '^(synth:|cells|registers|area)' $(RX_LOGS)/1_synth.log

# Floorplan, scan swap and power grid
$(eval $(call rx_stage,2_1_floorplan,$(RX_NETLIST) $(RX_SDC) flow/cdr_rx/outline.tcl,floorplan,$(RX_VIEWS)))
$(eval $(call rx_stage,2_2_scan_swap,$(RX_BUILD)/2_1_floorplan.odb,scan_swap))
$(eval $(call rx_stage,2_3_pdn,$(RX_BUILD)/2_2_scan_swap.odb,pdn))

# Placement and scan stitching
$(eval $(call rx_stage,3_1_place_global,$(RX_BUILD)/2_3_pdn.odb $(RX_SDC),place_global,$(RX_VIEWS)))
$(eval $(call rx_stage,3_2_scan_stitch,$(RX_BUILD)/3_1_place_global.odb $(RX_SDC),scan_stitch,$(RX_VIEWS)))
$(eval $(call rx_stage,3_3_place_detail,$(RX_BUILD)/3_2_scan_stitch.odb $(RX_SDC),place_detail,$(RX_VIEWS)))
$(RX_BUILD)/3_place.def $(RX_BUILD)/3_place.v: $(RX_BUILD)/3_3_place_detail.odb

# Clock trees and routing
# These stages time the slow and the fast corner of both modes together, so they read the lane's fast
# view and the shift constraints too.
RX_CORNER_VIEWS := $(RX_VIEWS) $(RX_LANE_VIEWS)/cdr_lane_fast.lib
RX_MODES := $(RX_SDC) $(RX_SHIFT_SDC)
$(eval $(call rx_stage,4_1_cts,$(RX_BUILD)/3_3_place_detail.odb $(RX_MODES) flow/cdr_rx/lane_clock.tcl flow/cdr_rx/sample_clock.tcl,cts,$(RX_CORNER_VIEWS)))
$(eval $(call rx_stage,5_1_global_route,$(RX_BUILD)/4_1_cts.odb $(RX_MODES) flow/cdr_rx/outline.tcl flow/cdr_rx/sample_clock.tcl,global_route,$(RX_CORNER_VIEWS)))
$(eval $(call rx_stage,5_2_detail_route,$(RX_BUILD)/5_1_global_route.odb $(RX_MODES),detail_route,$(RX_CORNER_VIEWS)))
$(eval $(call rx_stage,5_3_eco,$(RX_BUILD)/5_2_detail_route.odb $(RX_MODES) flow/cdr_rx/lane_clock.tcl,eco,$(RX_CORNER_VIEWS)))
$(eval $(call rx_stage,5_4_fill,$(RX_BUILD)/5_3_eco.odb,fill))
$(eval $(call rx_stage,6_final,$(RX_BUILD)/5_4_fill.odb $(RX_MODES) flow/cdr_rx/lane_clock.tcl flow/cdr_rx/sample_clock.tcl,final,$(RX_CORNER_VIEWS)))
$(RX_BUILD)/final.def $(RX_BUILD)/final.v $(RX_BUILD)/final.spef: $(RX_BUILD)/6_final.odb

# Picture of the routed top
$(RX_BUILD)/final.png: $(RX_BUILD)/final.def flow/cdr_rx/final_picture.tcl
	@PICTURE_DEF=$(CURDIR)/$< PICTURE_FILE=$(CURDIR)/$@ LANE_VIEWS=$(abspath $(RX_LANE_VIEWS)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/cdr_rx/final_picture.tcl > $(RX_LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(RX_LOGS)/final_picture.log; exit 1; }
	@grep '^picture:' $(RX_LOGS)/final_picture.log

# Flat GDS with the lanes' and the SRAMs' layouts
RX_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
RX_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RX_GDS_LEFS := $(RX_KIT)/lef/sg13g2_tech.lef $(RX_KIT)/lef/sg13g2_stdcell.lef \
  $(RX_SRAM)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(RX_LANE_VIEWS)/cdr_lane.lef
RX_GDS_CELLS := $(RX_KIT)/gds/sg13g2_stdcell.gds $(RX_SRAM)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
  $(RX_LANE_VIEWS)/cdr_lane.gds
$(eval $(call rx_inputs,7_gds,$(RX_BUILD)/final.def scripts/stream_gds.py,$(RX_GDS_LEFS) $(RX_GDS_CELLS)))
$(RX_BUILD)/final.gds: $(RX_BUILD)/7_gds.inputs
	@echo "top: 7_gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(RX_BUILD)/final.def -rd lefs="$(RX_GDS_LEFS)" \
	  -rd gds="$(RX_GDS_CELLS)" -rd lyt=$(RX_KIT)/sg13g2.lyt -rd out=$@ > $(RX_LOGS)/7_gds.log 2>&1 \
	  || { tail -20 $(RX_LOGS)/7_gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(RX_LOGS)/7_gds.log

.PHONY: rx-synth rx-place rx-groute rx-check-floorplan rx-check-floorplan-bad rx-early rx-picture FORCE
.PHONY: rx-cts rx-route rx-eco rx-final rx-gds rx-synth-equivalence rx-synth-equivalence-bad
rx-synth: $(RX_NETLIST)
rx-place: $(RX_BUILD)/3_3_place_detail.odb
rx-cts: $(RX_BUILD)/4_1_cts.odb
rx-groute: $(RX_BUILD)/5_1_global_route.odb
rx-route: $(RX_BUILD)/5_2_detail_route.odb
rx-eco: $(RX_BUILD)/5_3_eco.odb
rx-final: $(RX_BUILD)/6_final.odb $(RX_BUILD)/final.png

# Show that the balance of the lanes' clock pins refuses bad views and bounds
# Three copies of the lane's fast view, each with one fault in the arcs that the balance reads, must stop
# the reading, and the balance check on the final layout must fail with both of its bounds at zero.
.PHONY: rx-lane-clock-bad
rx-lane-clock-bad: $(RX_BUILD)/6_final.odb
	@rm -rf $(RX_BUILD)/lane_clock_bad && mkdir -p $(RX_BUILD)/lane_clock_bad
	@$(RX_ENV) CASE_DIR=$(CURDIR)/$(RX_BUILD)/lane_clock_bad $(LAYOUT) tests/cases/lane_clock_bad.tcl \
	  > $(RX_BUILD)/lane_clock_bad/run.log 2>&1; status=$$?; grep -E '^(case|Error)' $(RX_BUILD)/lane_clock_bad/run.log; \
	  refused=$$(grep -c '^case: .* refused' $(RX_BUILD)/lane_clock_bad/run.log); \
	  if [ $$status -ne 0 ] || [ "$$refused" -ne 4 ] || grep -q '^case: .* passed' $(RX_BUILD)/lane_clock_bad/run.log; then \
	    echo "top: the lane clock balance took a bad view or bound ($$refused of 4 refused, exit $$status)"; exit 1; fi; \
	  echo "top: the lane clock balance refused all 4 cases, as it must"

# A copy of the final layout without the delay cells ahead of one sample latch must fail the latches' hold
# check from the pin.
.PHONY: rx-sample-hold-bad
rx-sample-hold-bad: $(RX_BUILD)/6_final.odb
	@rm -rf $(RX_BUILD)/sample_hold_bad && mkdir -p $(RX_BUILD)/sample_hold_bad
	@$(RX_ENV) CASE_DIR=$(CURDIR)/$(RX_BUILD)/sample_hold_bad $(LAYOUT) tests/cases/sample_hold_bad.tcl \
	  > $(RX_BUILD)/sample_hold_bad/run.log 2>&1; status=$$?; grep -E '^(case|Error)' $(RX_BUILD)/sample_hold_bad/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^case: delay_removed refused' $(RX_BUILD)/sample_hold_bad/run.log; then \
	    echo "top: the sample hold check passed a latch without its delay cells (exit $$status)"; exit 1; fi; \
	  echo "top: the sample hold check refused a latch without its delay cells, as it must"
rx-gds: $(RX_BUILD)/final.gds

# Equivalence of the synthesized netlist, clock gates included, with the lane as a black box
rx-synth-equivalence: $(RX_NETLIST)
	@$(PROVE_TOP) cdr_rx $< $(RX_BUILD)/synth/stages $(RX_BUILD)/equivalence_synth cdr_lane $(RX_RTL)

# Show that the proof refuses a netlist in which two inferred clock gates take each other's enables
rx-synth-equivalence-bad: $(RX_NETLIST)
	@mkdir -p $(RX_BUILD)/equivalence_bad
	@pair=$$(python3 scripts/gate_pair.py $<) || { echo "$$pair"; exit 1; }; set -- $$pair; \
	  python3 scripts/swap_pin_net.py $< $(RX_BUILD)/equivalence_bad/swapped.v "$$1" GATE "$$2" GATE
	@$(PROVE_TOP) cdr_rx $(RX_BUILD)/equivalence_bad/swapped.v $(RX_BUILD)/synth/stages $(RX_BUILD)/equivalence_bad/proof \
	  cdr_lane $(RX_RTL); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "top: the proof ended with $$status on swapped gate enables, not as not equivalent"; exit 1; fi; \
	  echo "top: the proof refused the swapped gate enables, as it must"

# Floorplan and scan targets
RX_CHECK := scripts/check_floorplan_top.tcl
RX_CASES := tests/cases/check_floorplan_top

rx-check-floorplan: $(RX_BUILD)/3_place.def
	@mkdir -p $(RX_LOGS)
	@$(RX_ENV) CHECK_DEF=$(CURDIR)/$< openroad -no_init -exit $(RX_CHECK) > $(RX_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check:' $(RX_LOGS)/check_floorplan.log; exit $$status

# Show that the check fails on a bad copy of the placed top
# Each case is a sed script that writes one fault into the copy. A script that no longer changes the
# DEF stops the target, because the copy would then test nothing.
define rx_refuse
	@echo "top: floorplan check on $(1)"
	@sed -f $(RX_CASES)/$(1).sed $< > $(RX_BUILD)/check_$(1).def
	@if cmp -s $< $(RX_BUILD)/check_$(1).def; then echo "top: $(1).sed changed nothing"; exit 1; fi
	@$(RX_ENV) CHECK_DEF=$(CURDIR)/$(RX_BUILD)/check_$(1).def openroad -no_init -exit $(RX_CHECK) \
	  > $(RX_LOGS)/check_floorplan_$(1).log 2>&1; \
	  status=$$?; grep '^check: FAIL' $(RX_LOGS)/check_floorplan_$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: $(2)' $(RX_LOGS)/check_floorplan_$(1).log; then \
	    echo "top: the floorplan check passed $(1)"; exit 1; fi; \
	  echo "top: the floorplan check refused $(1), as it must"
endef

rx-check-floorplan-bad: $(RX_BUILD)/3_place.def
	@mkdir -p $(RX_LOGS)
	$(call rx_refuse,lower_sram_r0,lane 0 SRAM pair over the lane. lower R0)
	$(call rx_refuse,sample_out_of_order,192 sample pins on the south edge)
	$(call rx_refuse,chain_lanes_swapped,chain 4: .*then u_lane0. u_lane2. u_lane3, then)
	$(call rx_refuse,hold_latch_renamed,192 sample hold latches, 191 fed)

# Constraint and tap checks before routing
# Other lane views reach the sign-off through its lane_views variable.
RX_SIGNOFF_VIEWS := $(if $(filter-out build/corner_views/cdr_lane/views,$(RX_LANE_VIEWS)),-D lane_views=$(RX_LANE_VIEWS))
rx-early: $(RX_BUILD)/3_place.def
	signoff run signoff/cdr_rx.toml --early $< --out build/signoff/cdr_rx.early $(RX_SIGNOFF_VIEWS)

# Pictures of the placement and of the overflow left by the global route
rx-picture: $(RX_BUILD)/3_place.def $(RX_BUILD)/5_1_global_route.odb
	@PICTURE_DEF=$(CURDIR)/$(RX_BUILD)/3_place.def PICTURE_DIR=$(CURDIR)/$(RX_BUILD) \
	  PICTURE_CONGESTION=$(CURDIR)/$(RX_BUILD)/reports/5_1_global_route.congestion.rpt \
	  LANE_VIEWS=$(abspath $(RX_LANE_VIEWS)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/cdr_rx/picture.tcl > $(RX_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(RX_LOGS)/picture.log; exit 1; }
	@grep '^picture:' $(RX_LOGS)/picture.log
