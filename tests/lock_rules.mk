# Lock and snapshot rules of the lanes

# The runs take their sources from LOCK_RULES_SOURCE, where the file list's paths lead.
LOCK_RULES_SOURCE ?= .
LOCK_RULES_BUILD ?= $(CURDIR)/build/lock_rules
LOCK_RULES_RUN = SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" $(CURDIR)/tests/lock_rules/run.sh

# Each test with the fault that it must refuse
LOCK_RULES_FAULTS := line_held:comma_search_reset_bits error_run:error_run_after_slots snapshot:held_status_reset \
  snapshot:snapshot_load_always copy:config_hold_reset

# Messages that a fault's refusal must print in place of its test's own
SNAPSHOT_LOAD_ALWAYS_REFUSED_BY := lane [0-3] ring side registers changed from [0-9a-fxzXZ]+ to [0-9a-fxzXZ]+ without a load or a ring reset

.PHONY: line-held error-run snapshot-stable copy-stable lock-rules-bad

# A line held at one level from power-up, and through a core reset alone
line-held:
	@$(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/line_held pass line_held

# Runs of 16 code errors drop the comma lock, runs of 15 keep it
error-run:
	@$(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/error_run pass error_run

# Held status words change only at their captures, through core resets alone
snapshot-stable:
	@$(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/snapshot pass snapshot

# Held register sets change only at their loads, through ring resets alone
copy-stable:
	@$(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/copy pass copy

# Each test on a copy of the sources with its faults planted, then the inputs that the tests' other checks
# must refuse on the sources as they are: a live line where a held one is expected, runs of 15 sent 16
# long, too few runs to reach slot 0 of a pair, and too few resets to reach the windows of either side.
# A fault of the ring side's loads must be named by the ring-side check's message alone.
lock-rules-bad:
	@status=0; for pair in $(LOCK_RULES_FAULTS); do \
	  test=$${pair%%:*}; fault=$${pair#*:}; tree=$(LOCK_RULES_BUILD)/bad/$$fault; \
	  echo "lock-rules-bad: $$test with tests/faults/$$fault.patch"; \
	  rm -rf $$tree && mkdir -p $$tree && cp -r $(LOCK_RULES_SOURCE)/rtl $(LOCK_RULES_SOURCE)/tb $(LOCK_RULES_SOURCE)/tests $$tree/; \
	  if [ ! -f $(CURDIR)/tests/faults/$$fault.patch ] || ! patch -s -d $$tree -p1 --batch < $(CURDIR)/tests/faults/$$fault.patch; then \
	    echo "lock-rules-bad: tests/faults/$$fault.patch missing or not applied"; status=1; continue; \
	  fi; \
	  case $$fault in \
	    snapshot_load_always) refused_by='$(SNAPSHOT_LOAD_ALWAYS_REFUSED_BY)';; \
	    *) refused_by=;; \
	  esac; \
	  REFUSED_BY="$$refused_by" $(LOCK_RULES_RUN) $$tree $$tree/logs refuse $$test || status=1; \
	done; \
	echo "lock-rules-bad: line_held with a live line"; \
	RUNS=high EXTRA_ARGS=+send_line REFUSED_BY='sym_lock high in [0-9]+ cycles;LANE_STATUS [0-9a-f]+, 08 .reload done' \
	  $(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/bad/live_line refuse line_held || status=1; \
	echo "lock-rules-bad: error_run with runs of 15 sent 16 long"; \
	EXTRA_ARGS=+control_extra=1 \
	  REFUSED_BY='decoded 16 code errors in a row for a run of 15;lost its lock in a run of 15 invalid codes;lock_lost clear expected' \
	  $(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/bad/long_controls refuse error_run || status=1; \
	echo "lock-rules-bad: error_run with 8 runs"; \
	EXTRA_ARGS=+max_runs=8 REFUSED_BY='ended in slot 0 with a code in slot 1, at least [0-9]+ needed' \
	  $(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/bad/few_runs refuse error_run || status=1; \
	echo "lock-rules-bad: snapshot with 2 resets"; \
	EXTRA_ARGS=+resets=2 REFUSED_BY='resets inside the acknowledge-to-load window, at least [0-9]+ needed' \
	  $(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/bad/few_resets refuse snapshot || status=1; \
	echo "lock-rules-bad: copy with 2 resets"; \
	EXTRA_ARGS=+resets=2 REFUSED_BY='resets inside the request-to-take window, at least [0-9]+ needed' \
	  $(LOCK_RULES_RUN) $(LOCK_RULES_SOURCE) $(LOCK_RULES_BUILD)/bad/few_copy_resets refuse copy || status=1; \
	if [ $$status -eq 0 ]; then echo "lock-rules-bad: PASS, every test refused its fault and its bad inputs"; else echo "lock-rules-bad: FAIL"; fi; \
	exit $$status
