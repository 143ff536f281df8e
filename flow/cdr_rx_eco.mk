# Top ECO on the released layout

RX_ECO_BUILD := build/cdr_rx_eco
RX_ECO_LOGS := $(RX_ECO_BUILD)/logs
RX_ECO_START := $(RX_BUILD)/6_final.odb

# The ECO lane's corner views, written by the project's corner flow from the ECO layout
RX_ECO_VIEWS := $(LANE_ECO_CORNER_VIEWS)
RX_ECO_LANE_VIEWS := $(RX_ECO_VIEWS)/cdr_lane.lef $(RX_ECO_VIEWS)/cdr_lane_slow.lib $(RX_ECO_VIEWS)/cdr_lane_fast.lib
RX_ECO_COMMON := flow/common/flow.tcl flow/common/late.tcl flow/common/eco.tcl flow/cdr_rx/config.tcl \
  flow/cdr_rx_eco/config.tcl $(LAYOUT_HOOKS)/optimization.tcl
RX_ECO_ENV := FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(RX_ECO_BUILD) SDC_FILE=$(CURDIR)/$(RX_SDC) \
  SHIFT_SDC_FILE=$(CURDIR)/$(RX_SHIFT_SDC) NETLIST=$(CURDIR)/$(ECO_RX_NETLIST) LANE_VIEWS=$(abspath $(RX_ECO_VIEWS)) \
  START_DB=$(CURDIR)/$(RX_ECO_START) ECO_NETLIST=$(CURDIR)/$(ECO_RX_NETLIST) FLOW_HOOKS=$(LAYOUT_HOOKS)

# Stamp each stage's inputs by content
# The files of the third argument are stamped without being made, so that no rule here rebuilds the
# released layout.
define rx_eco_inputs
$(RX_ECO_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(RX_ECO_LOGS)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage
define rx_eco_stage
$(call rx_eco_inputs,$(1),$(2) flow/cdr_rx_eco/$(3).tcl $(RX_ECO_COMMON),$(5))
$(RX_ECO_BUILD)/$(4): $(RX_ECO_BUILD)/$(1).inputs
	@echo "top eco: $(1)"
	@start=$$$$(date +%s); $(RX_ECO_ENV) $(LAYOUT) flow/cdr_rx_eco/$(3).tcl > $(RX_ECO_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^[a-z]+: ' $(RX_ECO_LOGS)/$(1).log; \
	  echo "top eco: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $(RX_ECO_LOGS)/$(1).log; rm -f $$@; exit 1; fi
endef

# Values of the patched netlist
$(eval $(call rx_eco_stage,1_netlist,$(ECO_RX_NETLIST) $(RX_ECO_LANE_VIEWS),netlist,1_netlist.tcl))

# Patch, spares, placement, repair and global route in one run of the router
RX_ECO_MODES := $(RX_SDC) $(RX_SHIFT_SDC)
$(eval $(call rx_eco_stage,2_patch,$(RX_ECO_BUILD)/1_netlist.tcl flow/cdr_rx_eco/registers.txt $(RX_ECO_MODES) $(RX_ECO_LANE_VIEWS),patch,2_4_global_route.odb,$(RX_ECO_START)))

# Detailed route, fill and extraction
$(eval $(call rx_eco_stage,3_1_detail_route,$(RX_ECO_BUILD)/2_4_global_route.odb $(RX_ECO_MODES) $(RX_ECO_LANE_VIEWS),detail_route,3_1_detail_route.odb))
$(eval $(call rx_eco_stage,3_2_repair,$(RX_ECO_BUILD)/3_1_detail_route.odb $(RX_ECO_MODES) $(RX_ECO_LANE_VIEWS),repair,3_2_repair.odb))
$(eval $(call rx_eco_stage,3_3_fill,$(RX_ECO_BUILD)/3_2_repair.odb $(RX_ECO_MODES) $(RX_ECO_LANE_VIEWS),fill,3_3_fill.odb))
$(RX_ECO_BUILD)/final.def $(RX_ECO_BUILD)/final.v $(RX_ECO_BUILD)/final.spef: $(RX_ECO_BUILD)/3_3_fill.odb

# Flat GDS with the ECO lane's and the SRAMs' layouts
RX_ECO_GDS_LEFS := $(RX_KIT)/lef/sg13g2_tech.lef $(RX_KIT)/lef/sg13g2_stdcell.lef \
  $(RX_SRAM)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(RX_ECO_VIEWS)/cdr_lane.lef
RX_ECO_GDS_CELLS := $(RX_KIT)/gds/sg13g2_stdcell.gds $(RX_SRAM)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
  $(RX_ECO_VIEWS)/cdr_lane.gds
$(eval $(call rx_eco_inputs,4_gds,$(RX_ECO_BUILD)/final.def scripts/stream_gds.py $(RX_ECO_VIEWS)/cdr_lane.gds,$(RX_ECO_GDS_LEFS) $(RX_ECO_GDS_CELLS)))
$(RX_ECO_BUILD)/final.gds: $(RX_ECO_BUILD)/4_gds.inputs
	@echo "top eco: 4_gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(RX_ECO_BUILD)/final.def -rd lefs="$(RX_ECO_GDS_LEFS)" \
	  -rd gds="$(RX_ECO_GDS_CELLS)" -rd lyt=$(RX_KIT)/sg13g2.lyt -rd out=$@ > $(RX_ECO_LOGS)/4_gds.log 2>&1 \
	  || { tail -20 $(RX_ECO_LOGS)/4_gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(RX_ECO_LOGS)/4_gds.log

.PHONY: rx-eco-layout rx-eco-equivalence rx-eco-equivalence-bad rx-eco-registers-bad rx-eco-scan-shift
.PHONY: rx-eco-synth-equivalence rx-eco-synth-equivalence-bad
rx-eco-layout: $(RX_ECO_BUILD)/3_3_fill.odb $(RX_ECO_BUILD)/final.gds

# Equivalence of the ECO netlist with the patched RTL
# The proof runs in two steps, as on the lane: the ECO netlist against the patched synthesis register by
# register, with the lanes and SRAMs compared at their pins, and that netlist against the patched RTL with
# the lane as a black box.
RX_ECO_MACRO_LIBS := $(RX_SRAM)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(RX_ECO_VIEWS)/cdr_lane_slow.lib
RX_ECO_PROVE_RTL = $(PROVE_TOP) cdr_rx $(1) $(ECO_BUILD)/cdr_rx/1_synth_stages $(2) cdr_lane $(ECO_RX_RTL)
rx-eco-equivalence: $(RX_ECO_BUILD)/final.v $(ECO_RX_NETLIST)
	@$(PROVE_NETLISTS) cdr_rx $(ECO_RX_NETLIST) $(RX_ECO_BUILD)/final.v $(RX_ECO_BUILD)/equivalence/netlist \
	  $(RX_ECO_MACRO_LIBS)
	@$(call RX_ECO_PROVE_RTL,$(ECO_RX_NETLIST),$(RX_ECO_BUILD)/equivalence/rtl)

# Second step alone, which needs no layout
rx-eco-synth-equivalence: $(ECO_RX_NETLIST)
	@$(call RX_ECO_PROVE_RTL,$(ECO_RX_NETLIST),$(RX_ECO_BUILD)/equivalence/rtl)

# Check that an edit changed exactly one line, and print it
define rx_eco_one_edit
changed=$$(diff $(1) $(2) | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "top eco: the edit changed $$changed lines, not one"; exit 1; fi; \
	  echo "top eco: $$(diff $(1) $(2) | grep '^>' | cut -c3- | tr -s ' ')"
endef

# Show that the first step fails on an ECO netlist with one new gate turned from NAND to NOR
RX_ECO_NOR_EDIT := 0,/sg13g2_nand2_1 [^ ]*eco_/ s/sg13g2_nand2_1 \([^ ]*eco_\)/sg13g2_nor2_1 \1/
rx-eco-equivalence-bad: $(RX_ECO_BUILD)/final.v $(ECO_RX_NETLIST)
	@mkdir -p $(RX_ECO_BUILD)/equivalence
	@sed '$(RX_ECO_NOR_EDIT)' $< > $(RX_ECO_BUILD)/equivalence/nor.v
	@$(call rx_eco_one_edit,$<,$(RX_ECO_BUILD)/equivalence/nor.v)
	@$(PROVE_NETLISTS) cdr_rx $(ECO_RX_NETLIST) $(RX_ECO_BUILD)/equivalence/nor.v $(RX_ECO_BUILD)/equivalence/bad \
	  $(RX_ECO_MACRO_LIBS); \
	  status=$$?; if [ $$status -ne 1 ]; then \
	    echo "top eco: the proof ended with $$status on the netlist with a NOR gate, not as not equivalent"; exit 1; fi
	@echo "top eco: the proof refused the netlist with a NOR gate, as it must"

# Show that the second step fails on a patched synthesis with one gate of the alignment control turned from
# NAND to NOR
RX_ECO_SYNTH_NOR_EDIT := 0,/sg13g2_nand2_1 \\u_align\./ s/sg13g2_nand2_1 \(\\u_align\.\)/sg13g2_nor2_1 \1/
rx-eco-synth-equivalence-bad: $(ECO_RX_NETLIST)
	@mkdir -p $(RX_ECO_BUILD)/equivalence
	@sed '$(RX_ECO_SYNTH_NOR_EDIT)' $< > $(RX_ECO_BUILD)/equivalence/synth_nor.v
	@$(call rx_eco_one_edit,$<,$(RX_ECO_BUILD)/equivalence/synth_nor.v)
	@$(call RX_ECO_PROVE_RTL,$(RX_ECO_BUILD)/equivalence/synth_nor.v,$(RX_ECO_BUILD)/equivalence/synth_bad); \
	  status=$$?; if [ $$status -ne 1 ]; then \
	    echo "top eco: the proof ended with $$status on the synthesis with a NOR gate, not as not equivalent"; exit 1; fi
	@echo "top eco: the proof refused the synthesis with a NOR gate, as it must"

# Show that the patch stops at a register that changes but is not listed
RX_ECO_BAD := $(RX_ECO_BUILD)/registers_bad
rx-eco-registers-bad: $(RX_ECO_BUILD)/1_netlist.tcl
	@rm -rf $(RX_ECO_BAD) && mkdir -p $(RX_ECO_BAD)
	@cp $< $(RX_ECO_BAD)/
	@grep -v '^u_align.ev_deskew_overflow ' flow/cdr_rx_eco/registers.txt > $(RX_ECO_BAD)/registers.txt
	@if $(RX_ECO_ENV) BUILD_DIR=$(CURDIR)/$(RX_ECO_BAD) REGISTER_LIST=$(CURDIR)/$(RX_ECO_BAD)/registers.txt \
	    $(LAYOUT) flow/cdr_rx_eco/patch.tcl > $(RX_ECO_BAD)/patch.log 2>&1; then \
	  echo "top eco: the patch went on without u_align.ev_deskew_overflow in the list"; exit 1; fi
	@grep -E '^eco: FAIL' $(RX_ECO_BAD)/patch.log | head -3
	@grep -q 'u_align.ev_deskew_overflow.* but is not listed' $(RX_ECO_BAD)/patch.log || \
	  { echo "top eco: the patch failed for another reason"; tail -5 $(RX_ECO_BAD)/patch.log; exit 1; }
	@echo "top eco: the patch refused the list without u_align.ev_deskew_overflow, as it must"

# Scan shift through every chain of the ECO netlists
rx-eco-scan-shift: $(RX_ECO_BUILD)/final.v $(LANE_ECO_BUILD)/final.v
	@$(SCAN_SHIFT_RUN) rx $(RX_ECO_BUILD)/scan_shift $(LANE_ECO_BUILD)/final.v $(RX_ECO_BUILD)/final.v

# Frozen exceptions and change bounds, written from the patch reports
RX_ECO_FROZEN := signoff/cdr_rx_eco.frozen.toml
RX_ECO_FROZEN_WRITE := python3 scripts/eco_frozen.py --target rx-eco-frozen $(RX_ECO_BUILD)

.PHONY: rx-eco-frozen rx-eco-frozen-check
rx-eco-frozen: $(RX_ECO_BUILD)/3_2_repair.odb
	@$(RX_ECO_FROZEN_WRITE) $(RX_ECO_FROZEN)

rx-eco-frozen-check: $(RX_ECO_BUILD)/3_2_repair.odb
	@$(RX_ECO_FROZEN_WRITE) $(RX_ECO_BUILD)/frozen.toml --check $(RX_ECO_FROZEN)
