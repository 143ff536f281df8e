# Release 1.1 tests

# ECO_BUILD and ECO_SOURCE come from tests/releases.mk, so this file must be included after it.
ECO_MUTANTS = $(filter-out tests/faults/eco_test_%,$(sort $(wildcard tests/faults/eco_*.patch)))
ECO_BEFORE = $(ECO_BUILD)/release_1.0
ECO_RUN = SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" tests/eco/run.sh

ECO_LOSS_RUNS := loss_slow loss_fast
ECO_LEAD_RUNS := lead464 lead465 lead473 lead477_lane0 lead480_fast lead480_pair lead500 lead505 lead511 lead505_fast lead505_lane0 lead505_pair lead511_pair lead1000
ECO_REVIEW_RUNS := loss_spread loss_acquire loss_lagging thresholds_lagging loss_short
ECO_LEAD_REFUSED := lead480_pair lead500 lead505 lead511 lead505_fast lead505_lane0 lead505_pair lead511_pair lead1000
ECO_RESET_RUNS := reset_ring

.PHONY: eco-loss eco-lead eco-review eco-reset eco-loss-bad eco-lead-bad eco-review-bad eco-reset-bad eco-tests-bad eco-mutants

# Long losses of transitions on the patched sources
eco-loss:
	@$(ECO_RUN) $(ECO_SOURCE) $(ECO_BUILD)/loss pass $(ECO_LOSS_RUNS)

# Leads at and beyond the accepted skew on the patched sources
eco-lead:
	@$(ECO_RUN) $(ECO_SOURCE) $(ECO_BUILD)/lead pass $(ECO_LEAD_RUNS)

# The design review's cases on the patched sources
eco-review:
	@$(ECO_RUN) $(ECO_SOURCE) $(ECO_BUILD)/review pass $(ECO_REVIEW_RUNS)

# Packets at the end of a ring reset on the patched sources
eco-reset:
	@$(ECO_RUN) $(ECO_SOURCE) $(ECO_BUILD)/reset pass $(ECO_RESET_RUNS)

# Release 1.0's RTL with the tests, which has both faults
$(eval $(call earlier_release,1.0,$(ECO_BEFORE)))

# Plant a deliberate test bug in a copy of the sources
$(eval $(call test_bug_tree,$(ECO_BUILD)/test_bugs))

# The loss runs must refuse release 1.0, and the bench that stops the wrong lane
eco-loss-bad: $(ECO_BEFORE)/applied $(ECO_BUILD)/test_bugs/eco_test_wrong_lane/applied
	@status=0; \
	$(ECO_RUN) $(ECO_BEFORE) $(ECO_BEFORE)/logs refuse $(ECO_LOSS_RUNS) || status=1; \
	REFUSED_BY='after its loss|over the loss of lane' \
	  $(ECO_RUN) $(ECO_BUILD)/test_bugs/eco_test_wrong_lane $(ECO_BUILD)/test_bugs/eco_test_wrong_lane/logs refuse loss_slow || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-loss-bad: PASS, every run refused"; else echo "eco-loss-bad: FAIL"; fi; exit $$status

# The lead runs beyond the accepted skew must refuse release 1.0, and the test with a quiet lane
eco-lead-bad: $(ECO_BEFORE)/applied $(ECO_BUILD)/test_bugs/eco_test_quiet_lane/applied
	@status=0; \
	$(ECO_RUN) $(ECO_BEFORE) $(ECO_BEFORE)/logs refuse $(ECO_LEAD_REFUSED) || status=1; \
	REFUSED_BY='the alignment never searched|lane 3 LANE_STATUS' \
	  $(ECO_RUN) $(ECO_BUILD)/test_bugs/eco_test_quiet_lane $(ECO_BUILD)/test_bugs/eco_test_quiet_lane/logs refuse lead1000 || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-lead-bad: PASS, every run refused"; else echo "eco-lead-bad: FAIL"; fi; exit $$status

# The review cases must refuse release 1.0, the limit of 468 and a line that sends the lost codes
# Since the sequence pairing of release 1.3 moved the deciding marker, loss_lagging passes the limit of
# 468, so only thresholds_lagging is held to refuse it.
eco-review-bad: $(ECO_BEFORE)/applied $(ECO_BUILD)/test_bugs/eco_lead_limit_468/applied $(ECO_BUILD)/test_bugs/eco_test_lost_sent/applied
	@status=0; \
	$(ECO_RUN) $(ECO_BEFORE) $(ECO_BEFORE)/review_logs refuse loss_spread loss_acquire || status=1; \
	REFUSED_BY='TOP_STICKY [0-9a-f]+ after the (loss|restart)' \
	  $(ECO_RUN) $(ECO_BUILD)/test_bugs/eco_lead_limit_468 $(ECO_BUILD)/test_bugs/eco_lead_limit_468/logs refuse thresholds_lagging || status=1; \
	REFUSED_BY='unflagged as|no flagged symbol given' \
	  $(ECO_RUN) $(ECO_BUILD)/test_bugs/eco_test_lost_sent $(ECO_BUILD)/test_bugs/eco_test_lost_sent/logs refuse loss_short || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-review-bad: PASS, every run refused"; else echo "eco-review-bad: FAIL"; fi; exit $$status

# Plant a ring reset that ends a cycle early, and a test that expects the 6th cycle's packet
# Both are edits of one line, so they are made here and checked, not kept as patches.
$(ECO_BUILD)/test_bugs/early_ring/applied: build/sources.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(@D)/
	@sed -i "s/ring_reset_stage <= '0;/ring_reset_stage <= 4'b0001;/" $(@D)/rtl/cdr_rx.sv
	@grep -q "ring_reset_stage <= 4'b0001;" $(@D)/rtl/cdr_rx.sv || { echo "eco: early ring reset not planted"; exit 1; }
	@touch $@

$(ECO_BUILD)/test_bugs/early_packet/applied: build/sources.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(@D)/
	@sed -i "s/ring_reset_edge(RING_FIRST_TAKEN, 1'b1);/ring_reset_edge(RING_FIRST_TAKEN - 1, 1'b1);/" $(@D)/tb/cdr_rx_tb.sv
	@grep -q "ring_reset_edge(RING_FIRST_TAKEN - 1, 1'b1);" $(@D)/tb/cdr_rx_tb.sv || { echo "eco: early packet not planted"; exit 1; }
	@touch $@

# The ring reset run must refuse both
eco-reset-bad: $(ECO_BUILD)/test_bugs/early_ring/applied $(ECO_BUILD)/test_bugs/early_packet/applied
	@status=0; \
	REFUSED_BY='after the ring reset returned, dropped expected' \
	  $(ECO_RUN) $(ECO_BUILD)/test_bugs/early_ring $(ECO_BUILD)/test_bugs/early_ring/logs refuse $(ECO_RESET_RUNS) || status=1; \
	REFUSED_BY='after the ring reset did not return, taken expected' \
	  $(ECO_RUN) $(ECO_BUILD)/test_bugs/early_packet $(ECO_BUILD)/test_bugs/early_packet/logs refuse $(ECO_RESET_RUNS) || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-reset-bad: PASS, every run refused"; else echo "eco-reset-bad: FAIL"; fi; exit $$status

eco-tests-bad: eco-loss-bad eco-lead-bad eco-review-bad eco-reset-bad

# Faults in the new RTL, each of which some run must catch
eco-mutants:
	@SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" RUNS="$(ECO_LEAD_RUNS) $(ECO_LOSS_RUNS) $(ECO_REVIEW_RUNS) $(ECO_RESET_RUNS)" \
	  tests/eco/mutants.sh $(ECO_SOURCE) $(ECO_BUILD)/mutants $(ECO_MUTANTS)
