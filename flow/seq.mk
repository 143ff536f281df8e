# Release 1.3 sources and their synthesis
# The functional ECO of release 1.3 adds eco/seq/*.patch to the sources of release 1.2.

SEQ_BUILD := build/seq
SEQ_SOURCE := $(SEQ_BUILD)/source
SEQ_LOGS := $(SEQ_BUILD)/logs
SEQ_PATCHES := $(MO_PATCHES) $(sort $(wildcard eco/seq/*.patch))
SEQ_LANE_RTL := $(addprefix $(SEQ_SOURCE)/,$(LANE_RTL))
SEQ_RX_RTL := $(addprefix $(SEQ_SOURCE)/,$(RX_RTL))
SEQ_RX_NETLIST := $(SEQ_BUILD)/cdr_rx/1_synth.v

# Stamp a step's inputs by content
define seq_inputs
$(SEQ_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(SEQ_LOGS) $$(dir $$@)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Copy the sources and apply the patches of the three releases in order
$(eval $(call seq_inputs,source,$(shell find $(ECO_TREES) -type f | sort) $(SEQ_PATCHES)))
$(SEQ_SOURCE)/applied: $(SEQ_BUILD)/source.inputs
	@echo "seq: copying $(ECO_TREES) and applying $(SEQ_PATCHES)"
	@rm -rf $(SEQ_SOURCE) && mkdir -p $(SEQ_SOURCE)
	@cp -r $(ECO_TREES) $(SEQ_SOURCE)/
	@for patch in $(SEQ_PATCHES); do \
	  patch -s -d $(SEQ_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "seq: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(SEQ_PATCHES) > $@

$(SEQ_LANE_RTL) $(SEQ_RX_RTL): $(SEQ_SOURCE)/applied

# Synthesize the patched top with the lane as a black box
$(eval $(call seq_inputs,cdr_rx/1_synth,$(SEQ_SOURCE)/applied $(SEQ_RX_RTL) $(RX_SDC) tools/synth_top.tcl))
$(SEQ_RX_NETLIST): $(SEQ_BUILD)/cdr_rx/1_synth.inputs
	@echo "seq: top synthesis"
	@rm -rf $(SEQ_BUILD)/cdr_rx/1_synth_stages
	@$(SYNTHESIZE_TOP) cdr_rx $@ $(SEQ_BUILD)/cdr_rx/1_synth_stages $(RX_SDC) cdr_lane $(SEQ_RX_RTL) \
	  > $(SEQ_LOGS)/cdr_rx_synth.log 2>&1 || { tail -20 $(SEQ_LOGS)/cdr_rx_synth.log; rm -f $@; exit 1; }
	@grep -E '^(synth:|cells|registers|area)' $(SEQ_LOGS)/cdr_rx_synth.log

.PHONY: seq-source seq-synth
seq-source: $(SEQ_SOURCE)/applied
seq-synth: $(SEQ_RX_NETLIST)
