# Loop filter release proof

FILTER_FORMAL := build/formal/loop_filter

.PHONY: filter-release-formal filter-release-formal-bad

# Write a folder with both releases' filters, and a fault patch on the 3.0 sources if one is given
# Release 2.0's filter comes from taking the 3.0 lane patch back on a copy of the sources, under a module
# name of its own.
define filter_sources
	@rm -rf $(1) && mkdir -p $(1)/old
	@cp -r rtl tests $(1)/old/
	@patch -s -d $(1)/old -p1 -R --batch --no-backup-if-mismatch < tests/releases/3.0_cdr_lane.patch \
	  || { echo "formal: tests/releases/3.0_cdr_lane.patch does not come off"; exit 1; }
	@sed 's/^module cdr_loop_filter\b/module old_loop_filter/' $(1)/old/rtl/cdr_loop_filter.sv > $(1)/old/cdr_loop_filter.sv
	@grep -q '^module old_loop_filter' $(1)/old/cdr_loop_filter.sv || { echo "formal: the 2.0 filter was not renamed"; exit 1; }
	@cp -r rtl $(1)/
	@cp tests/formal/loop_filter_pair.sv tests/formal/loop_filter.ys $(1)/
	$(if $(2),@patch -s -d $(1) -p1 --batch < $(2))
endef

# Prove every output and register of the 3.0 filter equal to 2.0's from the reset on
filter-release-formal:
	$(call filter_sources,$(FILTER_FORMAL)/proof)
	@cd $(FILTER_FORMAL)/proof && yosys -q -l proof.log loop_filter.ys > /dev/null 2>&1; code=$$?; \
	  proven=$$(grep -c 'Equivalence successfully proven' proof.log); \
	  cells=$$(sed -n 's/.*Found \([0-9]*\) \$$equiv cells.*/\1/p' proof.log | tail -1); \
	  if [ $$code -eq 0 ] && [ $$proven -ge 1 ]; then \
	    echo "filter-release-formal: PASS, $${cells:-all} equivalence points of the 3.0 filter proven equal to 2.0's"; \
	  else echo "filter-release-formal: FAIL, exit $$code (see $(FILTER_FORMAL)/proof/proof.log)"; exit 1; fi

# Refuse a 3.0 filter whose gain selects lose the sign
filter-release-formal-bad:
	$(call filter_sources,$(FILTER_FORMAL)/bad,tests/faults/loop_gain_unsigned.patch)
	@cd $(FILTER_FORMAL)/bad && yosys -q -l proof.log loop_filter.ys > /dev/null 2>&1; code=$$?; \
	  unproven=$$(sed -n 's/.*Found \([0-9]*\) unproven \$$equiv cells.*/\1/p' proof.log | tail -1); \
	  if [ $$code -ne 0 ] && [ -n "$$unproven" ]; then \
	    echo "filter-release-formal-bad: PASS, the unsigned shift leaves $$unproven points unproven"; \
	  else echo "filter-release-formal-bad: FAIL, the proof passed or stopped otherwise, exit $$code"; exit 1; fi
