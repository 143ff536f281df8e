# Top ECO of release 1.3 on the release 1.2 layout

RX_SEQ_BUILD := build/cdr_rx_seq
RX_SEQ_LOGS := $(RX_SEQ_BUILD)/logs
RX_SEQ_START := $(RX_MO_BUILD)/3_3_fill.odb

# The release 1.2 lane, taken as released
RX_SEQ_VIEWS := $(LANE_MO_CORNER_VIEWS)
RX_SEQ_LANE_VIEWS := $(RX_SEQ_VIEWS)/cdr_lane.lef $(RX_SEQ_VIEWS)/cdr_lane_slow.lib $(RX_SEQ_VIEWS)/cdr_lane_fast.lib
RX_SEQ_COMMON := flow/common/flow.tcl flow/common/late.tcl flow/common/eco.tcl flow/common/spares.tcl \
  flow/cdr_rx/config.tcl flow/cdr_rx_eco/config.tcl flow/cdr_rx_seq/config.tcl $(LAYOUT_HOOKS)/optimization.tcl
RX_SEQ_ENV := FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(RX_SEQ_BUILD) SDC_FILE=$(CURDIR)/$(RX_SDC) \
  SHIFT_SDC_FILE=$(CURDIR)/$(RX_SHIFT_SDC) NETLIST=$(CURDIR)/$(SEQ_RX_NETLIST) LANE_VIEWS=$(abspath $(RX_SEQ_VIEWS)) \
  START_DB=$(CURDIR)/$(RX_SEQ_START) ECO_NETLIST=$(CURDIR)/$(SEQ_RX_NETLIST) FLOW_HOOKS=$(LAYOUT_HOOKS)

# Stamp each stage's inputs by content
# The files of the third argument are stamped without being made, so that no rule here rebuilds the
# released layout.
define rx_seq_inputs
$(RX_SEQ_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(RX_SEQ_LOGS)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage
# The netlist, route, repair and fill stages are release 1.1's scripts, run on this build folder.
define rx_seq_stage
$(call rx_seq_inputs,$(1),$(2) $(3) $(RX_SEQ_COMMON),$(5))
$(RX_SEQ_BUILD)/$(4): $(RX_SEQ_BUILD)/$(1).inputs
	@echo "top seq: $(1)"
	@start=$$$$(date +%s); $(RX_SEQ_ENV) $(LAYOUT) $(3) > $(RX_SEQ_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z]+: ' $(RX_SEQ_LOGS)/$(1).log; \
	  echo "top seq: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(RX_SEQ_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

# Values of the patched netlist
$(eval $(call rx_seq_stage,1_netlist,$(SEQ_RX_NETLIST) $(RX_SEQ_LANE_VIEWS),flow/cdr_rx_eco/netlist.tcl,1_netlist.tcl))

# Patch, spares, placement, repair and global route in one run of the router
RX_SEQ_MODES := $(RX_SDC) $(RX_SHIFT_SDC)
$(eval $(call rx_seq_stage,2_patch,$(RX_SEQ_BUILD)/1_netlist.tcl flow/cdr_rx_seq/registers.txt $(RX_SEQ_MODES) $(RX_SEQ_LANE_VIEWS),flow/cdr_rx_seq/patch.tcl,2_4_global_route.odb,$(RX_SEQ_START)))

# Detailed route, repair on the extracted wires, fill and extraction
$(eval $(call rx_seq_stage,3_1_detail_route,$(RX_SEQ_BUILD)/2_4_global_route.odb $(RX_SEQ_MODES) $(RX_SEQ_LANE_VIEWS),flow/cdr_rx_eco/detail_route.tcl,3_1_detail_route.odb))
$(eval $(call rx_seq_stage,3_2_repair,$(RX_SEQ_BUILD)/3_1_detail_route.odb $(RX_SEQ_MODES) $(RX_SEQ_LANE_VIEWS),flow/cdr_rx_seq/repair.tcl,3_2_repair.odb))
$(eval $(call rx_seq_stage,3_3_fill,$(RX_SEQ_BUILD)/3_2_repair.odb $(RX_SEQ_MODES) $(RX_SEQ_LANE_VIEWS),flow/cdr_rx_eco/fill.tcl,3_3_fill.odb))
$(RX_SEQ_BUILD)/final.def $(RX_SEQ_BUILD)/final.v $(RX_SEQ_BUILD)/final.spef: $(RX_SEQ_BUILD)/3_3_fill.odb

# Flat GDS with the release 1.2 lane's and the SRAMs' layouts
RX_SEQ_GDS_LEFS := $(RX_KIT)/lef/sg13g2_tech.lef $(RX_KIT)/lef/sg13g2_stdcell.lef \
  $(RX_SRAM)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(RX_SEQ_VIEWS)/cdr_lane.lef
RX_SEQ_GDS_CELLS := $(RX_KIT)/gds/sg13g2_stdcell.gds $(RX_SRAM)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
  $(RX_SEQ_VIEWS)/cdr_lane.gds
$(eval $(call rx_seq_inputs,4_gds,$(RX_SEQ_BUILD)/final.def scripts/stream_gds.py $(RX_SEQ_VIEWS)/cdr_lane.gds,$(RX_SEQ_GDS_LEFS) $(RX_SEQ_GDS_CELLS)))
$(RX_SEQ_BUILD)/final.gds: $(RX_SEQ_BUILD)/4_gds.inputs
	@echo "top seq: 4_gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(RX_SEQ_BUILD)/final.def -rd lefs="$(RX_SEQ_GDS_LEFS)" \
	  -rd gds="$(RX_SEQ_GDS_CELLS)" -rd lyt=$(RX_KIT)/sg13g2.lyt -rd out=$@ > $(RX_SEQ_LOGS)/4_gds.log 2>&1 \
	  || { tail -20 $(RX_SEQ_LOGS)/4_gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(RX_SEQ_LOGS)/4_gds.log

.PHONY: rx-seq-layout
rx-seq-layout: $(RX_SEQ_BUILD)/3_3_fill.odb $(RX_SEQ_BUILD)/final.gds

# Equivalence of the ECO netlist with the patched RTL
# The proof runs in two steps, as in release 1.1: the ECO netlist against the patched synthesis register by
# register, with the lanes and SRAMs compared at their pins, and that netlist against the patched RTL with
# the lane as a black box.
RX_SEQ_MACRO_LIBS := $(RX_SRAM)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(RX_SEQ_VIEWS)/cdr_lane_slow.lib
RX_SEQ_PROVE_RTL = $(PROVE_TOP) cdr_rx $(1) $(SEQ_BUILD)/cdr_rx/1_synth_stages $(2) cdr_lane $(SEQ_RX_RTL)

.PHONY: rx-seq-equivalence rx-seq-equivalence-bad rx-seq-synth-equivalence rx-seq-scan-shift
rx-seq-equivalence: $(RX_SEQ_BUILD)/final.v $(SEQ_RX_NETLIST)
	@$(PROVE_NETLISTS) cdr_rx $(SEQ_RX_NETLIST) $(RX_SEQ_BUILD)/final.v $(RX_SEQ_BUILD)/equivalence/netlist \
	  $(RX_SEQ_MACRO_LIBS)
	@$(call RX_SEQ_PROVE_RTL,$(SEQ_RX_NETLIST),$(RX_SEQ_BUILD)/equivalence/rtl)

rx-seq-synth-equivalence: $(SEQ_RX_NETLIST)
	@$(call RX_SEQ_PROVE_RTL,$(SEQ_RX_NETLIST),$(RX_SEQ_BUILD)/equivalence/rtl)

# Show that the first step fails on an ECO netlist in which the new pairing flag's input is swapped
# for the due flag's, one changed connection of the patch
rx-seq-equivalence-bad: $(RX_SEQ_BUILD)/final.v $(SEQ_RX_NETLIST)
	@mkdir -p $(RX_SEQ_BUILD)/equivalence
	@python3 scripts/swap_pin_net.py $< $(RX_SEQ_BUILD)/equivalence/swapped.v 'u_align.paired_q$$_SDFF_PP0_' D \
	  'u_align.seq_due_q$$_SDFF_PP0_' D
	@$(PROVE_NETLISTS) cdr_rx $(SEQ_RX_NETLIST) $(RX_SEQ_BUILD)/equivalence/swapped.v $(RX_SEQ_BUILD)/equivalence/bad \
	  $(RX_SEQ_MACRO_LIBS); \
	  status=$$?; if [ $$status -ne 1 ]; then \
	    echo "top seq: the proof ended with $$status on the netlist with swapped inputs, not as not equivalent"; exit 1; fi
	@echo "top seq: the proof refused the netlist with the pairing and due flags' inputs swapped, as it must"

# Scan shift through every chain of the ECO top with the release 1.2 lane
rx-seq-scan-shift: $(RX_SEQ_BUILD)/final.v $(LANE_MO_BUILD)/final.v
	@$(SCAN_SHIFT_RUN) rx $(RX_SEQ_BUILD)/scan_shift $(LANE_MO_BUILD)/final.v $(RX_SEQ_BUILD)/final.v

# Frozen exceptions and change bounds, written from the patch reports
RX_SEQ_FROZEN := signoff/cdr_rx_seq.frozen.toml
RX_SEQ_FROZEN_WRITE := python3 scripts/eco_frozen.py --target rx-seq-frozen --repair "the repair of the new logic and of the worst setup paths" $(RX_SEQ_BUILD)

.PHONY: rx-seq-frozen rx-seq-frozen-check
rx-seq-frozen: $(RX_SEQ_BUILD)/3_2_repair.odb
	@$(RX_SEQ_FROZEN_WRITE) $(RX_SEQ_FROZEN)

rx-seq-frozen-check: $(RX_SEQ_BUILD)/3_2_repair.odb
	@$(RX_SEQ_FROZEN_WRITE) $(RX_SEQ_BUILD)/frozen.toml --check $(RX_SEQ_FROZEN)

# Pictures of the routed 1.3 top for the documents
.PHONY: rx-seq-picture
$(RX_SEQ_BUILD)/final.png: $(RX_SEQ_BUILD)/final.def flow/cdr_rx/final_picture.tcl
	@PICTURE_DEF=$(CURDIR)/$< PICTURE_FILE=$(CURDIR)/$@ LANE_VIEWS=$(abspath $(RX_SEQ_VIEWS)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/cdr_rx/final_picture.tcl > $(RX_SEQ_LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(RX_SEQ_LOGS)/final_picture.log; exit 1; }
	@grep '^picture:' $(RX_SEQ_LOGS)/final_picture.log

rx-seq-picture: $(RX_SEQ_BUILD)/final.png
	@convert $< -resize 1200x -colors 64 -strip doc/figures/cdr_rx_routed.png
	@echo "top seq: wrote doc/figures/cdr_rx_routed.png"
