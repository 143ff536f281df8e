# Release 1.2 sources and their synthesis
# The metal-only ECO of release 1.2 adds eco/mo/*.patch to the sources of release 1.1.

MO_BUILD := build/mo
MO_SOURCE := $(MO_BUILD)/source
MO_LOGS := $(MO_BUILD)/logs
MO_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/mo/*.patch))
MO_LANE_RTL := $(addprefix $(MO_SOURCE)/,$(LANE_RTL))
MO_RX_RTL := $(addprefix $(MO_SOURCE)/,$(RX_RTL))
MO_LANE_NETLIST := $(MO_BUILD)/cdr_lane/1_synth.v

# Stamp a step's inputs by content
define mo_inputs
$(MO_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(MO_LOGS) $$(dir $$@)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Copy the sources and apply the patches of both releases in order
$(eval $(call mo_inputs,source,$(shell find $(ECO_TREES) -type f | sort) $(MO_PATCHES)))
$(MO_SOURCE)/applied: $(MO_BUILD)/source.inputs
	@echo "mo: copying $(ECO_TREES) and applying $(MO_PATCHES)"
	@rm -rf $(MO_SOURCE) && mkdir -p $(MO_SOURCE)
	@cp -r $(ECO_TREES) $(MO_SOURCE)/
	@for patch in $(MO_PATCHES); do \
	  patch -s -d $(MO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "mo: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(MO_PATCHES) > $@

$(MO_LANE_RTL) $(MO_RX_RTL): $(MO_SOURCE)/applied

# Synthesize the patched lane
# Its netlist is the reference of the equivalence proofs; the layout takes the new logic from spares.
$(eval $(call mo_inputs,cdr_lane/1_synth,$(MO_SOURCE)/applied $(MO_LANE_RTL) $(LANE_SDC) tools/synth.tcl))
$(MO_LANE_NETLIST): $(MO_BUILD)/cdr_lane/1_synth.inputs
	@echo "mo: lane synthesis"
	@rm -rf $(MO_BUILD)/cdr_lane/1_synth_stages
	@$(SYNTHESIZE) cdr_lane $@ $(MO_BUILD)/cdr_lane/1_synth_stages $(LANE_SDC) $(MO_LANE_RTL) \
	  > $(MO_LOGS)/cdr_lane_synth.log 2>&1 || { tail -20 $(MO_LOGS)/cdr_lane_synth.log; rm -f $@; exit 1; }
	@grep -E '^(synth:|cells|registers|area)' $(MO_LOGS)/cdr_lane_synth.log

.PHONY: mo-source mo-synth
mo-source: $(MO_SOURCE)/applied
mo-synth: $(MO_LANE_NETLIST)
