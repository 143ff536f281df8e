# Power and area breakdown of the signed-off layouts

# Sign-off folders and layouts of the release
# The defaults are those of release 3.1. power-breakdown-1.3 points them at the sign-off folders and
# layouts that make signoff-1.3 leaves in the release tree.
POWER_RELEASE ?= 3.1
POWER_RX_SIGNOFF ?= build/signoff/cdr_rx
POWER_RX_DEF ?= build/cdr_rx/final.def
POWER_LANE_SIGNOFF ?= build/signoff/cdr_lane
POWER_LANE_DEF ?= build/cdr_lane/final.def
POWER_LANE_LEF ?= build/corner_views/cdr_lane/views/cdr_lane.lef
POWER_DOC ?= doc/generated/power_$(subst .,_,$(POWER_RELEASE))
POWER_BUILD ?= build/power
POWER_BREAKDOWN := python3 scripts/power_breakdown.py
POWER_1.3 := $(RELEASE_1.3_TREE)/build

.PHONY: power-breakdown power-breakdown-1.3 power-breakdown-bad

# Regenerate both tables from the sign-off reports
# The target reads the sign-off folders as they stand and never reruns the sign-off.
power-breakdown:
	@$(POWER_BREAKDOWN) --signoff $(POWER_LANE_SIGNOFF) --def $(POWER_LANE_DEF) \
	  --level "$(POWER_RELEASE) cdr_lane" --out $(POWER_DOC)_cdr_lane.rst > /dev/null
	@$(POWER_BREAKDOWN) --signoff $(POWER_RX_SIGNOFF) --def $(POWER_RX_DEF) --lef $(POWER_LANE_LEF) \
	  --partition cdr_lane=$(POWER_LANE_SIGNOFF) --level "$(POWER_RELEASE) cdr_rx" --out $(POWER_DOC)_cdr_rx.rst > /dev/null

# Release 1.3's tables
power-breakdown-1.3:
	@$(MAKE) --no-print-directory power-breakdown POWER_RELEASE=1.3 POWER_RX_SIGNOFF=$(POWER_1.3)/signoff/cdr_rx_seq \
	  POWER_RX_DEF=$(POWER_1.3)/cdr_rx_seq/final.def POWER_LANE_SIGNOFF=$(POWER_1.3)/signoff/cdr_lane_mo \
	  POWER_LANE_DEF=$(POWER_1.3)/cdr_lane_mo/final.def POWER_LANE_LEF=$(POWER_1.3)/cdr_lane_mo/corner_views/cdr_lane/views/cdr_lane.lef

# Show that the breakdown refuses a bad sign-off folder
# Each case copies the lane's sign-off files and passes one of them through a filter. A copy equal to
# its source stops the target, because it would test nothing.
POWER_BAD := $(POWER_BUILD)/bad
POWER_FILES := report.json power/instances.tsv power/mode.sdc power/clocks.log

define power_refuse
	@echo "power: case $(1)"
	@rm -rf $(POWER_BAD)/$(1) && mkdir -p $(POWER_BAD)/$(1)/power
	@for file in $(POWER_FILES); do cp $(POWER_LANE_SIGNOFF)/$$file $(POWER_BAD)/$(1)/$$file; done
	@$(3) < $(POWER_LANE_SIGNOFF)/$(2) > $(POWER_BAD)/$(1)/$(2)
	@if cmp -s $(POWER_LANE_SIGNOFF)/$(2) $(POWER_BAD)/$(1)/$(2); then echo "power: $(1) changed nothing"; exit 1; fi
	@$(POWER_BREAKDOWN) --signoff $(POWER_BAD)/$(1) --def $(POWER_LANE_DEF) --level "case $(1)" \
	  --out $(POWER_BAD)/$(1)/power.rst > $(POWER_BAD)/$(1).log 2>&1; \
	  status=$$?; grep 'FAIL' $(POWER_BAD)/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: .*$(4)' $(POWER_BAD)/$(1).log; then \
	    echo "power: the breakdown passed $(1)"; exit 1; fi; \
	  echo "power: the breakdown refused $(1), as it must"
endef

power-breakdown-bad:
	@mkdir -p $(POWER_BAD)
	$(call power_refuse,truncated,power/instances.tsv,head -c -50,cannot read)
	$(call power_refuse,not_a_number,power/instances.tsv,awk -F '\t' -v OFS='\t' 'NR == 100 { $$3 = "nan" } 1',cannot read)
	$(call power_refuse,total_off,power/instances.tsv,awk -F '\t' -v OFS='\t' 'NR > 1 { $$6 *= 1.01 } 1',instances sum to)
	$(call power_refuse,renamed,power/instances.tsv,awk -F '\t' -v OFS='\t' 'NR == 2 { $$1 = "renamed" } 1',only one of the DEF)
	$(call power_refuse,no_total,report.json,sed 's/"power_mw"/"power"/',no figure power_mw)
	$(call power_refuse,no_groups,power/clocks.log,grep -v GROUP,no clock or sequential group)
