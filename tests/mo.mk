# Release 1.2 tests

# MO_BUILD and MO_SOURCE come from tests/releases.mk, so this file must be included after it.
MO_TESTS := $(MO_BUILD)/tests
MO_MUTANTS = $(filter-out tests/faults/mo_test_%,$(sort $(wildcard tests/faults/mo_*.patch)))
MO_BEFORE = $(MO_TESTS)/release_1.1
MO_RUN = SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" tests/mo/run.sh

MO_IDLE_RUNS := idle_300 idle_10000 idle_200 idle_264 idle_clear idle_clear_same_cycle idle_exact idle_clear_return \
  idle_ring_reset idle_frozen idle_core_reset
MO_IDLE_REFUSED := $(filter-out idle_200,$(MO_IDLE_RUNS))
MO_IDLE_SEEDS := 1 2
MO_LEAD_RUNS := lead470 lead480 lead490 lead496

.PHONY: mo-idle mo-lead mo-idle-bad mo-lead-bad mo-tests-bad mo-mutants

# LANE_STICKY idle_restart on the release 1.2 sources, each run with every seed
mo-idle:
	@SEEDS="$(MO_IDLE_SEEDS)" $(MO_RUN) $(MO_SOURCE) $(MO_TESTS)/idle pass $(MO_IDLE_RUNS)

# Leads from 470 to 496, each aligned and clean or refused with nothing valid
mo-lead:
	@$(MO_RUN) $(MO_SOURCE) $(MO_TESTS)/lead pass $(MO_LEAD_RUNS)

# Release 1.1's RTL with the tests, where bit 3 never sets
$(eval $(call earlier_release,1.1,$(MO_BEFORE)))

# Plant a deliberate test bug in a copy of the sources
$(eval $(call test_bug_tree,$(MO_TESTS)/test_bugs))

# Deliberate test bugs, each with the run that must refuse it with the message of its says line
MO_IDLE_BUGS := mo_test_stall_longer:idle_200 mo_test_clear_one_phase:idle_clear_same_cycle mo_test_lock_watch:idle_300 \
  mo_test_two_lanes:idle_300 mo_test_clear_loss_short:idle_clear mo_test_hold_level:idle_exact \
  mo_test_clear_return_late:idle_clear_return mo_test_reset_late:idle_ring_reset mo_test_frozen_short:idle_frozen \
  mo_test_core_reset_missing:idle_core_reset
MO_LEAD_BUGS := mo_test_valid_counted:lead480
mo_bug_trees = $(foreach bug,$(1),$(MO_TESTS)/test_bugs/$(firstword $(subst :, ,$(bug)))/applied)

define mo_refuse_bugs
	for bug in $(1); do \
	  name=$${bug%%:*}; run=$${bug#*:}; \
	  REFUSED_BY="$$(sed -n 's/^says: //p' tests/faults/$$name.patch)" \
	    $(MO_RUN) $(MO_TESTS)/test_bugs/$$name $(MO_TESTS)/test_bugs/$$name/logs refuse $$run || status=1; \
	done
endef

# The runs that need bit 3 must refuse release 1.1, and each run its test bugs
mo-idle-bad: $(MO_BEFORE)/applied $(call mo_bug_trees,$(MO_IDLE_BUGS))
	@status=0; \
	REFUSED_BY='never read idle_restart|idle_restart expected|after a ring reset during the loss, 08 expected' \
	  $(MO_RUN) $(MO_BEFORE) $(MO_BEFORE)/logs refuse $(MO_IDLE_REFUSED) || status=1; \
	$(call mo_refuse_bugs,$(MO_IDLE_BUGS)); \
	if [ $$status -eq 0 ]; then echo "mo-idle-bad: PASS, every run refused"; else echo "mo-idle-bad: FAIL"; fi; exit $$status

# The outcome judge must refuse an aligned lead with a flipped bit, a lead watched too briefly to decide
# and a refusal with valid symbols
mo-lead-bad: $(call mo_bug_trees,$(MO_LEAD_BUGS))
	@status=0; \
	EXTRA_ARGS=+corrupt_lane=1 REFUSED_BY='lead of 470 aligned with [1-9][0-9]* symbol errors' \
	  $(MO_RUN) $(MO_SOURCE) $(MO_TESTS)/lead_bad/corrupt refuse lead470 || status=1; \
	EXTRA_ARGS=+lead_cycles=300 REFUSED_BY='lead of 496 neither aligned nor refused' \
	  $(MO_RUN) $(MO_SOURCE) $(MO_TESTS)/lead_bad/brief refuse lead496 || status=1; \
	$(call mo_refuse_bugs,$(MO_LEAD_BUGS)); \
	if [ $$status -eq 0 ]; then echo "mo-lead-bad: PASS, every run refused"; else echo "mo-lead-bad: FAIL"; fi; exit $$status

mo-tests-bad: mo-idle-bad mo-lead-bad

# Faults in the new RTL, each refused with the message of its says line
mo-mutants:
	@SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" RUNS="$(MO_IDLE_RUNS) $(MO_LEAD_RUNS)" \
	  tests/mo/mutants.sh $(MO_SOURCE) $(MO_TESTS)/mutants $(MO_MUTANTS)
