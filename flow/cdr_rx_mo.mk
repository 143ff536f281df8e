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
