# 150 MHz line of release 3.0

# KIT_MODELS and RELEASE_SOURCE come from the Makefile. GRADE150_SOURCE is the tree whose rtl/, tb/ and
# tests/latency/ the latency runs read.
GRADE150_BUILD := build/grade150
GRADE150_SOURCE ?= $(RELEASE_SOURCE)
GRADE150_MHZ := 150
GRADE150_PERIODS := 3
GRADE150_LINES := fast30 fast33 slow30 slow33
GRADE150_RUN = SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" GRADE150_MHZ=$(GRADE150_MHZ) GRADE150_PERIODS=$(GRADE150_PERIODS) \
  tests/grade150/run.sh
GRADE150_JUDGE = python3 tests/grade150/judge.py --mhz $(GRADE150_MHZ) --periods $(GRADE150_PERIODS)
GRADE150_MODEL = python3 model/run_model.py --study latency --core-mhz $(GRADE150_MHZ)

.PHONY: grade150-model grade150-loop grade150-bad

# Reference model at the 150 MHz line
grade150-model:
	$(GRADE150_MODEL) --out $(GRADE150_BUILD)/model

# Latency test on the RTL at the 150 MHz line, four lines one after the other
grade150-loop:
	@echo "grade150-loop: sources in $(GRADE150_SOURCE)"
	@status=0; \
	$(GRADE150_RUN) $(GRADE150_SOURCE) $(GRADE150_BUILD)/loop $(GRADE150_LINES) || status=1; \
	$(GRADE150_JUDGE) $(addprefix $(GRADE150_BUILD)/loop/,$(addsuffix .log,$(GRADE150_LINES))) || status=1; \
	if [ $$status -eq 0 ]; then echo "grade150-loop: PASS"; else echo "grade150-loop: FAIL"; fi; exit $$status

# Bad inputs, each refused by the judge for its fault, and by the test too where the test checks that fault
# The symbol run inverts one bit of lane 2, and the short run stops after 14,000 aligned cycles, 2.8 periods
# of the 30 kHz spread. The spread run leaves the line's SSC at 30 kHz in the line's own 7.5 ns cycles, and
# the clock run leaves core_clk at 7.5 ns. The test passes these two, so the judge alone refuses them.
GRADE150_BAD := symbol short spread clock
GRADE150_REFUSED_symbol := symbol errors [1-9]
GRADE150_REFUSED_short := periods covered 2\.80, at least 3 required
GRADE150_REFUSED_spread := SSC period 4444\.4 cycles, 5000\.0 expected
GRADE150_REFUSED_clock := core_clk 7\.500 ns, 6\.667 ns expected
GRADE150_OWN_symbol := ^LATENCY symbols checked [0-9]+, symbol errors [1-9]
GRADE150_OWN_short := ^ERROR .*: 2\.80 SSC periods aligned, at least 3\.00 required

grade150-bad:
	@mkdir -p $(GRADE150_BUILD)/bad
	@status=0; \
	echo "grade150-bad: model with lane 2 corrupted"; \
	if $(GRADE150_MODEL) --corrupt-lane 2 --out $(GRADE150_BUILD)/bad/model_symbol > $(GRADE150_BUILD)/bad/model_symbol.log 2>&1; then \
	  echo "grade150-bad: the model passed a corrupted lane"; status=1; \
	elif grep -q '^CHECK no wrong symbol.*: FAIL' $(GRADE150_BUILD)/bad/model_symbol.log && \
	  grep -qE ' [1-9][0-9]* wrong symbols' $(GRADE150_BUILD)/bad/model_symbol.log; then \
	  grep -E 'inverted|wrong symbols|^CHECK' $(GRADE150_BUILD)/bad/model_symbol.log; \
	  echo "grade150-bad: the model refused the corrupted lane, as it must"; \
	else \
	  tail -5 $(GRADE150_BUILD)/bad/model_symbol.log; echo "grade150-bad: the model failed for another reason"; status=1; \
	fi; \
	echo "grade150-bad: model over 2 SSC periods"; \
	if $(GRADE150_MODEL) --periods 2 --out $(GRADE150_BUILD)/bad/model_short > $(GRADE150_BUILD)/bad/model_short.log 2>&1; then \
	  echo "grade150-bad: the model passed a short run"; status=1; \
	elif grep -q '^CHECK at least 3 SSC periods aligned in every run: FAIL' $(GRADE150_BUILD)/bad/model_short.log && \
	  grep -q '^CHECK no wrong symbol.*: pass' $(GRADE150_BUILD)/bad/model_short.log; then \
	  grep -E 'periods aligned|^CHECK' $(GRADE150_BUILD)/bad/model_short.log; \
	  echo "grade150-bad: the model refused the short run, as it must"; \
	else \
	  tail -5 $(GRADE150_BUILD)/bad/model_short.log; echo "grade150-bad: the model failed for another reason"; status=1; \
	fi; \
	$(GRADE150_RUN) $(GRADE150_SOURCE) $(GRADE150_BUILD)/bad $(GRADE150_BAD); \
	for run in $(GRADE150_BAD); do \
	  case $$run in \
	    symbol) refused='$(GRADE150_REFUSED_symbol)'; own='$(GRADE150_OWN_symbol)';; \
	    short) refused='$(GRADE150_REFUSED_short)'; own='$(GRADE150_OWN_short)';; \
	    spread) refused='$(GRADE150_REFUSED_spread)'; own='';; \
	    clock) refused='$(GRADE150_REFUSED_clock)'; own='';; \
	  esac; \
	  verdict=$$($(GRADE150_JUDGE) $(GRADE150_BUILD)/bad/$$run.log | grep "^grade150: $$run "); \
	  echo "$$verdict"; \
	  if ! echo "$$verdict" | grep -qE "FAIL: (.*; )?$$refused"; then \
	    echo "grade150-bad: $$run not refused for its fault"; status=1; \
	  elif [ -n "$$own" ] && ! { grep -qE "$$own" $(GRADE150_BUILD)/bad/$$run.log && grep -q '^LATENCY FAIL' $(GRADE150_BUILD)/bad/$$run.log; }; then \
	    echo "grade150-bad: the test itself passed $$run"; status=1; \
	  else \
	    echo "grade150-bad: $$run refused, as it must"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "grade150-bad: PASS, every bad case refused"; else echo "grade150-bad: FAIL"; fi; exit $$status
