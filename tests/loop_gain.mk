# Loop gain selects of release 3.0

LOOP_GAIN_BUILD := build/loop_gain

.PHONY: loop-gain loop-gain-bad

# Compare the selected shifts with the plain shifts for every error and shift
loop-gain:
	@mkdir -p $(LOOP_GAIN_BUILD)
	@$(SIMULATE) rtl/cdr_loop_gain_pkg.sv tests/loop_gain/tb_loop_gain.sv --top tb_loop_gain --seed 1 \
	  > $(LOOP_GAIN_BUILD)/run.log 2>&1; status=$$?; grep -E '^loop gain|^LOOP GAIN' $(LOOP_GAIN_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LOOP GAIN PASS' $(LOOP_GAIN_BUILD)/run.log; then exit 1; fi

# Show that the comparison refuses selects that lose the sign
loop-gain-bad:
	@rm -rf $(LOOP_GAIN_BUILD)/bad && mkdir -p $(LOOP_GAIN_BUILD)/bad
	@cp -r rtl tests $(LOOP_GAIN_BUILD)/bad/
	@patch -s -d $(LOOP_GAIN_BUILD)/bad -p1 --batch < tests/faults/loop_gain_unsigned.patch
	@cd $(LOOP_GAIN_BUILD)/bad && $(SIMULATE) rtl/cdr_loop_gain_pkg.sv tests/loop_gain/tb_loop_gain.sv --top tb_loop_gain \
	  --seed 1 > run.log 2>&1; grep -E '^loop gain: [0-9]+ of|^LOOP GAIN' run.log; \
	  if grep -q '^LOOP GAIN FAIL' run.log && ! grep -q '^LOOP GAIN PASS' run.log; then \
	    echo "loop-gain-bad: the comparison refused the unsigned shift, as it must"; \
	  else echo "loop-gain-bad: the comparison passed the unsigned shift"; exit 1; fi
