# Elastic buffer release proof

# The solver configuration names the copies' folder itself, so EB_FORMAL and
# tests/formal/cdr_elastic_buffer.sby must change together.
EB_FORMAL := build/formal/elastic_buffer
EB_FORMAL_CONFIG := tests/formal/cdr_elastic_buffer.sby

.PHONY: eb-formal-copies eb-release-formal eb-release-formal-bad

# Write the release 1.3 copy and the faulty copy
eb-formal-copies:
	@python3 tests/formal/release_copies.py --rtl rtl/cdr_elastic_buffer.sv --patch tests/releases/2.0_cdr_lane.patch \
	  --out $(EB_FORMAL)/sources

# Prove release 2.0 equal to release 1.3 at the lane's depth
# Only a k-induction proof passes. A failed, undecided or timed-out run fails the target.
eb-release-formal: eb-formal-copies
	@echo "formal: proving the release 2.0 elastic buffer against release 1.3, EB_DEPTH 64"
	@rm -rf $(EB_FORMAL)/depth64
	@start=$$(date +%s); \
	sby -d $(EB_FORMAL)/depth64 $(EB_FORMAL_CONFIG) depth64; code=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	status=$$(cut -d ' ' -f 1 $(EB_FORMAL)/depth64/status 2>/dev/null); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ] && grep -q 'successful proof by k-induction' $(EB_FORMAL)/depth64/logfile.txt; then \
	  echo "eb-release-formal: PASS, every output and register equal to release 1.3 from the first reset on with scan_en low, $$seconds s"; \
	else \
	  echo "eb-release-formal: FAIL, solver status '$${status:-none}', exit $$code, $$seconds s (see $(EB_FORMAL)/depth64/logfile.txt)"; \
	  exit 1; \
	fi

# Refuse the faulty copy with a counterexample
eb-release-formal-bad: eb-formal-copies
	@echo "formal: checking that the faulty elastic buffer is refused, EB_DEPTH 64"
	@rm -rf $(EB_FORMAL)/fault64
	@start=$$(date +%s); \
	sby -d $(EB_FORMAL)/fault64 $(EB_FORMAL_CONFIG) fault64; code=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	status=$$(cut -d ' ' -f 1 $(EB_FORMAL)/fault64/status 2>/dev/null); \
	step=$$(sed -n 's/.*failed assertion .* step \([0-9][0-9]*\)$$/\1/p' $(EB_FORMAL)/fault64/logfile.txt 2>/dev/null | head -n 1); \
	trace=$(EB_FORMAL)/fault64/engine_0/trace.vcd; \
	if [ $$code -eq 2 ] && [ "$$status" = FAIL ] && [ -n "$$step" ] && [ -s $$trace ]; then \
	  echo "eb-release-formal-bad: PASS, the faulty copy is refused at step $$step, $$seconds s (counterexample $$trace)"; \
	else \
	  echo "eb-release-formal-bad: FAIL, solver status '$${status:-none}', exit $$code, $$seconds s, the faulty copy was not refused (see $(EB_FORMAL)/fault64/logfile.txt)"; \
	  exit 1; \
	fi
