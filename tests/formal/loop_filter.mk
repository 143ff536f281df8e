# Loop filter release proof

FILTER_FORMAL := build/formal/loop_filter

.PHONY: filter-release-formal filter-release-formal-bad

# Synthesize the 3.0 filter behind the pair's ports, with a fault patch on its sources if one is given, and
# write release 2.0's filter beside it
# Release 2.0's filter comes from taking the 3.1 and 3.0 lane patches back on a copy of the sources, under
# a module name of its own.
define filter_pair
	@rm -rf $(1) && mkdir -p $(1)/old
	@cp -r rtl tests $(1)/old/
	@for patch in tests/releases/3.1_cdr_lane.patch tests/releases/3.0_cdr_lane.patch; do \
	  patch -s -d $(1)/old -p1 -R --batch --no-backup-if-mismatch < $$patch || { echo "formal: $$patch does not come off"; exit 1; }; \
	done
	@sed 's/^module cdr_loop_filter\b/module old_loop_filter/' $(1)/old/rtl/cdr_loop_filter.sv > $(1)/old_loop_filter.sv
	@grep -q '^module old_loop_filter' $(1)/old_loop_filter.sv || { echo "formal: the 2.0 filter was not renamed"; exit 1; }
	@cp -r rtl $(1)/
	$(if $(2),@patch -s -d $(1) -p1 --batch < $(2))
	@$(SYNTHESIZE) filter_pair $(1)/filter_pair.v $(1)/stages tests/formal/loop_filter.sdc $(1)/rtl/cdr_loop_gain_pkg.sv \
	  $(1)/rtl/cdr_loop_filter.sv tests/formal/loop_filter_gate.sv > $(1)/synth.log 2>&1 \
	  || { tail -5 $(1)/synth.log; echo "formal: the 3.0 filter pair did not synthesize"; exit 1; }
endef

# Prove every output of the 3.0 filter, with the gains decoded, equal to 2.0's from the reset on
filter-release-formal:
	$(call filter_pair,$(FILTER_FORMAL)/proof)
	@$(PROVE_FILTER) filter_pair $(FILTER_FORMAL)/proof/filter_pair.v $(FILTER_FORMAL)/proof/stages $(FILTER_FORMAL)/proof/work \
	  $(FILTER_FORMAL)/proof/old_loop_filter.sv tests/formal/loop_filter_gold.sv

# Refuse a 3.0 filter whose gain selects lose the sign
filter-release-formal-bad:
	$(call filter_pair,$(FILTER_FORMAL)/bad,tests/faults/loop_gain_unsigned.patch)
	@$(PROVE_FILTER) filter_pair $(FILTER_FORMAL)/bad/filter_pair.v $(FILTER_FORMAL)/bad/stages $(FILTER_FORMAL)/bad/work \
	  $(FILTER_FORMAL)/bad/old_loop_filter.sv tests/formal/loop_filter_gold.sv; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "formal: the proof ended with $$status on the sign-losing shift, not as not equivalent"; exit 1; fi; \
	  echo "formal: the proof refused the sign-losing shift, as it must"
