# Release 1.3 tests

# SEQ_BUILD and SEQ_SOURCE come from tests/releases.mk, so this file must be included after it.
SEQ_TESTS := build/seq_tests
SEQ_MUTANTS := $(addprefix tests/faults/,$(addsuffix .patch,seq_pair_any_difference seq_pair_lane0_only seq_pair_any_lane \
  seq_refuse_unpaired seq_found_unpaired seq_due_ignored))
SEQ_BEFORE = $(SEQ_TESTS)/release_1.2
SEQ_RUN = SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" tests/seq/run.sh

# Runs with one changed sequence number, alone with every change and as the sign-off bench chains them,
# and the leads just over an interval
SEQ_RUNS := seq_row25 seq_lead464 seq_lag464
SEQ_EVERY := $(addsuffix _every,$(SEQ_RUNS)) seq_interval
SEQ_ENTRIES := reset_both,seq_row25 rate_slow,thresholds_lagging,seq_lead464 skew_max,loss_lagging,seq_lag464

# Bench entries of the release 1.2 sign-off without the idle runs
SEQ_EARLIER_BENCH := workload skew_max,loss_lagging rate_slow,thresholds_lagging registers,loss_short reset_core reset_ring \
  reset_both skip_diff,comma_offsets corrupt,loss_slow lane_loss,loss_acquire lane_map,loss_spread drops,loss_fast

.PHONY: seq-runs seq-tests-bad seq-mutants seq-earlier-runs

# One changed sequence number in the search on the release 1.3 sources
seq-runs:
	@$(SEQ_RUN) $(SEQ_SOURCE) $(SEQ_TESTS)/runs pass $(SEQ_EVERY) $(SEQ_ENTRIES)

# Release 1.2's RTL with the tests
$(eval $(call earlier_release,1.2,$(SEQ_BEFORE)))

# Plant a deliberate test bug in a copy of the sources
$(eval $(call test_bug_tree,$(SEQ_TESTS)/test_bugs))

# Deliberate test bugs, each with the run that must refuse it with the message of its says line
SEQ_TEST_BUGS := seq_test_history_true:seq_lag464 seq_test_lead_beyond:seq_lead464 seq_test_frame_late:seq_row25 \
  seq_test_numbers_run:seq_lag464 seq_test_far_unchanged:seq_row25 seq_test_number_kept:seq_lead464 seq_test_starts_twice:seq_row25 \
  seq_test_two_above_two_markers:seq_row25
seq_bug_trees = $(foreach bug,$(1),$(SEQ_TESTS)/test_bugs/$(firstword $(subst :, ,$(bug)))/applied)

# The new runs and the lead runs' decisions must refuse release 1.2, and each run its test bugs
seq-tests-bad: $(SEQ_BEFORE)/applied $(call seq_bug_trees,$(SEQ_TEST_BUGS))
	@status=0; \
	REFUSED_BY='symbols given as valid that are not|deskew_overflow [01]+ on lanes within the accepted skew' \
	  $(SEQ_RUN) $(SEQ_BEFORE) $(SEQ_BEFORE)/logs refuse $(SEQ_RUNS) || status=1; \
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" \
	  REFUSED_BY='answered with deskew_overflow on lanes [01]+ and [0-9]+ alignment starts, (an alignment start|deskew_overflow on lanes [01]+ alone|neither) expected' \
	  tests/eco/run.sh $(SEQ_BEFORE) $(SEQ_BEFORE)/lead_logs refuse lead464 || status=1; \
	for bug in $(SEQ_TEST_BUGS); do \
	  name=$${bug%%:*}; run=$${bug#*:}; \
	  REFUSED_BY="$$(sed -n 's/^says: //p' tests/faults/$$name.patch)" \
	    $(SEQ_RUN) $(SEQ_TESTS)/test_bugs/$$name $(SEQ_TESTS)/test_bugs/$$name/logs refuse $$run || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "seq-tests-bad: PASS, every run refused"; else echo "seq-tests-bad: FAIL"; fi; exit $$status

# Faults in the new RTL, each refused with the message of its says line
seq-mutants:
	@SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" RUNS="$(SEQ_EVERY)" \
	  tests/seq/mutants.sh $(SEQ_SOURCE) $(SEQ_TESTS)/mutants $(SEQ_MUTANTS)

# Runs of releases 1.0 to 1.2 on the release 1.3 sources
# The idle runs of mo-idle are left out. The four-state check, the latency test, the alignment unit test,
# the random start states and the long fill run as their own targets run them on earlier sources.
SEQ_EARLIER := $(SEQ_TESTS)/earlier
SEQ_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

seq-earlier-runs:
	@mkdir -p $(SEQ_EARLIER)/random_start
	@status=0; \
	$(SEQ_RUN) $(SEQ_SOURCE) $(SEQ_EARLIER)/bench pass $(SEQ_EARLIER_BENCH) || status=1; \
	$(SEQ_RUN) $(SEQ_SOURCE) $(SEQ_EARLIER)/latency pass xcheck latency_slow latency_fast || status=1; \
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" tests/eco/run.sh $(SEQ_SOURCE) $(SEQ_EARLIER)/eco_lead pass $(ECO_LEAD_RUNS) || status=1; \
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" tests/mo/run.sh $(SEQ_SOURCE) $(SEQ_EARLIER)/mo_lead pass $(MO_LEAD_RUNS) || status=1; \
	EXTRA_ARGS=+withhold_markers=7 REFUSED_BY='above the bound' \
	  $(SEQ_RUN) $(SEQ_SOURCE) $(SEQ_EARLIER)/acquisition_bad refuse rate_slow || status=1; \
	REFUSED_BY='^LATENCY .*symbol errors [1-9]' $(SEQ_RUN) $(SEQ_SOURCE) $(SEQ_EARLIER)/latency_bad refuse latency_symbol || status=1; \
	REFUSED_BY='^LATENCY .*elastic buffer overflows [1-9]' $(SEQ_RUN) $(SEQ_SOURCE) $(SEQ_EARLIER)/latency_bad refuse latency_buffer || status=1; \
	REFUSED_BY='^LATENCY .*deskew overflows [1-9]' $(SEQ_RUN) $(SEQ_SOURCE) $(SEQ_EARLIER)/latency_bad refuse latency_deskew || status=1; \
	echo "seq: alignment unit test"; \
	(cd $(SEQ_SOURCE) && verilator --binary --quiet --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_deskew_align -f tests/unit/top/deskew_align.f $(SEQ_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(SEQ_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v --Mdir $(abspath $(SEQ_EARLIER))/unit -o tb \
	  && $(abspath $(SEQ_EARLIER))/unit/tb) > $(SEQ_EARLIER)/unit.log 2>&1; \
	grep -E '^(phase|deskew and alignment test|[0-9]+ passed)' $(SEQ_EARLIER)/unit.log | tail -3; \
	grep -q '^1 passed, 0 failed' $(SEQ_EARLIER)/unit.log || { echo "seq: alignment unit test FAILED (see $(SEQ_EARLIER)/unit.log)"; status=1; }; \
	for test in $(RANDOM_START_RUNS); do for seed in $(RANDOM_START_SEEDS); do \
	  (cd $(SEQ_SOURCE) && $(SIMULATE) -f tb/cdr_rx_tb.f $(KIT_MODELS) --top cdr_rx_tb --seed $$seed $(call RANDOM_START,$$seed) \
	    +test=$$test +period_ns=7.5) > $(SEQ_EARLIER)/random_start/$$test.$$seed.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SEQ_EARLIER)/random_start/$$test.$$seed.log | tail -1); \
	  echo "seq: random start $$test, seed $$seed: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; done; \
	(cd $(SEQ_SOURCE) && tests/long_fill/run.sh $(abspath $(SEQ_EARLIER))/long_fill 2000) || status=1; \
	if [ $$status -eq 0 ]; then echo "seq-earlier-runs: PASS"; else echo "seq-earlier-runs: FAIL"; fi; exit $$status
