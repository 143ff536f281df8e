# Top of release 1.2: the release 1.1 layout with the metal-only ECO lane

RX_MO_BUILD := build/cdr_rx_mo
RX_MO_LOGS := $(RX_MO_BUILD)/logs
RX_MO_VIEWS := $(LANE_MO_CORNER_VIEWS)

# Take the top's release 1.1 layout unchanged
# The files are copied, not built, so that no rule here rebuilds the release 1.1 top.
RX_MO_KEPT := 3_3_fill.odb final.def final.v final.spef
$(addprefix $(RX_MO_BUILD)/,$(RX_MO_KEPT)): $(RX_MO_BUILD)/%: FORCE
	@mkdir -p $(RX_MO_BUILD)
	@[ -s $(RX_ECO_BUILD)/$* ] || { echo "top mo: FAIL: no $(RX_ECO_BUILD)/$*"; exit 1; }
	@cmp -s $(RX_ECO_BUILD)/$* $@ || { cp $(RX_ECO_BUILD)/$* $@; echo "top mo: took $* of release 1.1"; }

# Flat GDS with the metal-only ECO lane's and the SRAMs' layouts
RX_MO_GDS_LEFS := $(RX_KIT)/lef/sg13g2_tech.lef $(RX_KIT)/lef/sg13g2_stdcell.lef \
  $(RX_SRAM)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(RX_MO_VIEWS)/cdr_lane.lef
RX_MO_GDS_CELLS := $(RX_KIT)/gds/sg13g2_stdcell.gds $(RX_SRAM)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
  $(RX_MO_VIEWS)/cdr_lane.gds
$(RX_MO_BUILD)/gds.inputs: $(RX_MO_BUILD)/final.def scripts/stream_gds.py $(RX_MO_GDS_LEFS) $(RX_MO_GDS_CELLS) FORCE
	@mkdir -p $(RX_MO_LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RX_MO_BUILD)/final.gds: $(RX_MO_BUILD)/gds.inputs
	@echo "top mo: gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(RX_MO_BUILD)/final.def -rd lefs="$(RX_MO_GDS_LEFS)" \
	  -rd gds="$(RX_MO_GDS_CELLS)" -rd lyt=$(RX_KIT)/sg13g2.lyt -rd out=$@ > $(RX_MO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(RX_MO_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(RX_MO_LOGS)/gds.log

.PHONY: rx-mo-layout
rx-mo-layout: $(addprefix $(RX_MO_BUILD)/,$(RX_MO_KEPT)) $(RX_MO_BUILD)/final.gds

# Hold the top's layout to release 1.1
# The DEF, database and netlist must be release 1.1's byte for byte, and the GDS must equal release 1.1's in
# every cell but the lane's. The sign-off's frozen check refuses a start that is the final layout itself,
# so these comparisons stand in for its placement, base layers, pins, pin order and outline.
.PHONY: rx-mo-frozen-check rx-mo-frozen-bad
rx-mo-frozen-check: rx-mo-layout
	@for file in $(RX_MO_KEPT); do \
	  cmp $(RX_ECO_BUILD)/$$file $(RX_MO_BUILD)/$$file || { echo "top mo: FAIL: $$file differs from release 1.1"; exit 1; }; \
	done; echo "top mo: $(RX_MO_KEPT) equal release 1.1's byte for byte"
	@klayout -zz -r scripts/compare_gds.py -rd old=$(RX_ECO_BUILD)/final.gds -rd new=$(RX_MO_BUILD)/final.gds \
	  -rd changed=cdr_lane

# Show that the GDS comparison refuses the top of release 1.0, whose own cell the 1.1 ECO changed
rx-mo-frozen-bad: rx-mo-layout $(RX_BUILD)/final.gds
	@if klayout -zz -r scripts/compare_gds.py -rd old=$(RX_BUILD)/final.gds -rd new=$(RX_MO_BUILD)/final.gds \
	    -rd changed=cdr_lane > $(RX_MO_LOGS)/frozen_bad.log 2>&1; then \
	  cat $(RX_MO_LOGS)/frozen_bad.log; echo "top mo: the comparison passed the top of release 1.0"; exit 1; fi
	@grep 'gds: FAIL' $(RX_MO_LOGS)/frozen_bad.log | cut -c1-200
	@grep -q 'changed, only cdr_lane may\|is in only one of the files' $(RX_MO_LOGS)/frozen_bad.log || \
	  { tail -3 $(RX_MO_LOGS)/frozen_bad.log; echo "top mo: the comparison failed for another reason"; exit 1; }
	@echo "top mo: the comparison refused the top of release 1.0, as it must"
