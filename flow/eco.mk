# Patched sources and their synthesis

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb tests
ECO_LANE_RTL := $(addprefix $(ECO_SOURCE)/,$(LANE_RTL))
ECO_RX_RTL := $(addprefix $(ECO_SOURCE)/,$(RX_RTL))
ECO_LANE_NETLIST := $(ECO_BUILD)/cdr_lane/1_synth.v
ECO_RX_NETLIST := $(ECO_BUILD)/cdr_rx/1_synth.v

# Stamp a step's inputs by content
# Each make writes its own temporary file, because the CI lists stamp the patched copy side by side.
define eco_inputs
$(ECO_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(ECO_LOGS) $$(dir $$@)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Copy the sources and apply every patch in name order
$(eval $(call eco_inputs,source,$(shell find $(ECO_TREES) -type f | sort) $(ECO_PATCHES)))
$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.inputs
	@echo "eco: copying $(ECO_TREES) and applying $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_TREES) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

$(ECO_LANE_RTL) $(ECO_RX_RTL): $(ECO_SOURCE)/applied

# Synthesize the patched lane
$(eval $(call eco_inputs,cdr_lane/1_synth,$(ECO_SOURCE)/applied $(ECO_LANE_RTL) $(LANE_SDC) tools/synth.tcl))
$(ECO_LANE_NETLIST): $(ECO_BUILD)/cdr_lane/1_synth.inputs
	@echo "eco: lane synthesis"
	@rm -rf $(ECO_BUILD)/cdr_lane/1_synth_stages
	@$(SYNTHESIZE) cdr_lane $@ $(ECO_BUILD)/cdr_lane/1_synth_stages $(LANE_SDC) $(ECO_LANE_RTL) \
	  > $(ECO_LOGS)/cdr_lane_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/cdr_lane_synth.log; rm -f $@; exit 1; }
	@grep -E '^(synth:|cells|registers|area)' $(ECO_LOGS)/cdr_lane_synth.log

# Synthesize the patched top with the lane as a black box
$(eval $(call eco_inputs,cdr_rx/1_synth,$(ECO_SOURCE)/applied $(ECO_RX_RTL) $(RX_SDC) tools/synth_top.tcl))
$(ECO_RX_NETLIST): $(ECO_BUILD)/cdr_rx/1_synth.inputs
	@echo "eco: top synthesis"
	@rm -rf $(ECO_BUILD)/cdr_rx/1_synth_stages
	@$(SYNTHESIZE_TOP) cdr_rx $@ $(ECO_BUILD)/cdr_rx/1_synth_stages $(RX_SDC) cdr_lane $(ECO_RX_RTL) \
	  > $(ECO_LOGS)/cdr_rx_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/cdr_rx_synth.log; rm -f $@; exit 1; }
	@grep -E '^(synth:|cells|registers|area)' $(ECO_LOGS)/cdr_rx_synth.log

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_LANE_NETLIST) $(ECO_RX_NETLIST)
