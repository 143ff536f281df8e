# Scan shift through every chain of the layout netlists

# The final netlists of the release under check are the default. Point these at other stages on the
# command line, for example LANE_SCAN_NETLIST=build/cdr_lane/3_place.v.
LANE_SCAN_NETLIST ?= $(RELEASE_LANE_BUILD)/final.v
RX_SCAN_NETLIST ?= $(RELEASE_RX_BUILD)/final.v
SCAN_SHIFT_BUILD := build/scan_shift$(RELEASE_SUFFIX)

# Kit models
SCAN_SHIFT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SHIFT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SHIFT_MODELS := -v $(SCAN_SHIFT_CELLS)/sg13g2_udp.v -v $(SCAN_SHIFT_CELLS)/sg13g2_stdcell.v -nospecify -DFUNCTIONAL \
  $(SCAN_SHIFT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(SCAN_SHIFT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_SHIFT_RUN = SIMULATE="$(SIMULATE)" SCAN_SHIFT_MODELS="$(SCAN_SHIFT_MODELS)" tests/scan_shift/run.sh

.PHONY: scan-shift-lane scan-shift-rx scan-shift-bad
scan-shift-lane:
	@$(SCAN_SHIFT_RUN) lane $(SCAN_SHIFT_BUILD)/lane $(LANE_SCAN_NETLIST)

scan-shift-rx:
	@$(SCAN_SHIFT_RUN) rx $(SCAN_SHIFT_BUILD)/rx $(LANE_SCAN_NETLIST) $(RX_SCAN_NETLIST)

# Show that a chain with one flop left out fails, both in the tracer and in the simulator
# The simulator run takes the chain lengths of the intact netlist, because the tracer refuses the broken one.
SCAN_SHIFT_BAD := $(SCAN_SHIFT_BUILD)/bad
scan-shift-bad:
	@rm -rf $(SCAN_SHIFT_BAD) && mkdir -p $(SCAN_SHIFT_BAD)
	@python3 tests/scan_shift/scan_chains.py break $(LANE_SCAN_NETLIST) --top cdr_lane --chain 2 \
	  --cells $(SCAN_SHIFT_CELLS)/sg13g2_stdcell.v --out $(SCAN_SHIFT_BAD)/cdr_lane_broken.v
	@! cmp -s $(LANE_SCAN_NETLIST) $(SCAN_SHIFT_BAD)/cdr_lane_broken.v || { echo "scan-shift-bad: the edit changed nothing"; exit 1; }
	@python3 tests/scan_shift/scan_chains.py trace $(LANE_SCAN_NETLIST) --top cdr_lane \
	  --cells $(SCAN_SHIFT_CELLS)/sg13g2_stdcell.v --out $(SCAN_SHIFT_BAD)/intact > $(SCAN_SHIFT_BAD)/intact.log
	@echo "scan-shift-bad: tracing the broken netlist"
	@if $(SCAN_SHIFT_RUN) lane $(SCAN_SHIFT_BAD)/trace $(SCAN_SHIFT_BAD)/cdr_lane_broken.v > $(SCAN_SHIFT_BAD)/trace.log 2>&1; then \
	  cat $(SCAN_SHIFT_BAD)/trace.log; echo "scan-shift-bad: the tracer passed the broken chain"; exit 1; fi
	@grep -E 'ERROR|SCANSHIFT FAIL' $(SCAN_SHIFT_BAD)/trace.log
	@grep -q 'on no chain' $(SCAN_SHIFT_BAD)/trace.log || { echo "scan-shift-bad: the tracer failed for another reason"; exit 1; }
	@echo "scan-shift-bad: simulating the broken netlist with the intact chain lengths"
	@if SCAN_CHAINS=$(SCAN_SHIFT_BAD)/intact/chains.txt $(SCAN_SHIFT_RUN) lane $(SCAN_SHIFT_BAD)/simulate \
	    $(SCAN_SHIFT_BAD)/cdr_lane_broken.v > $(SCAN_SHIFT_BAD)/simulate.log 2>&1; then \
	  cat $(SCAN_SHIFT_BAD)/simulate.log; echo "scan-shift-bad: the simulator passed the broken chain"; exit 1; fi
	@grep -E '^SCANSHIFT' $(SCAN_SHIFT_BAD)/simulate.log
	@grep -qE '^SCANSHIFT: +2 .*FAIL$$' $(SCAN_SHIFT_BAD)/simulate.log || { echo "scan-shift-bad: chain 2 did not fail"; exit 1; }
	@[ $$(grep -cE '^SCANSHIFT: +[0-9] .* pass$$' $(SCAN_SHIFT_BAD)/simulate.log) -eq 4 ] || { echo "scan-shift-bad: an intact chain failed too"; exit 1; }
	@echo "scan-shift-bad: both refused the broken chain, as they must"

# Show that the tracer counts a spare scan flop whose scan enable is not tied as a flop on no chain
# The top's first spare scan flop gets the scan enable of its group's neighbour on the chain.
.PHONY: scan-shift-spare-bad
scan-shift-spare-bad:
	@rm -rf $(SCAN_SHIFT_BAD)_spare && mkdir -p $(SCAN_SHIFT_BAD)_spare
	@python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  spare = re.search(r"sg13g2_sdfrbpq_1 (spare_\S+) \([^;]*\.SCE\(([^()]*)\)[^;]*\);", text); \
	  enable = re.search(r"sg13g2_sdfrbpq_1 (?!spare_)\S+ +\([^;]*\.SCE\(([^()]*)\)[^;]*\);", text); \
	  sys.exit("scan-shift-spare-bad: no spare scan flop") if not spare or not enable else None; \
	  body = spare.group(0).replace(".SCE(" + spare.group(2) + ")", ".SCE(" + enable.group(1) + ")"); \
	  open(sys.argv[2], "w").write(text.replace(spare.group(0), body)); \
	  print(f"scan-shift-spare-bad: {spare.group(1)}.SCE now on {enable.group(1)}")' \
	  $(RX_SCAN_NETLIST) $(SCAN_SHIFT_BAD)_spare/cdr_rx_enabled.v
	@if $(SCAN_SHIFT_RUN) rx $(SCAN_SHIFT_BAD)_spare/trace $(LANE_SCAN_NETLIST) $(SCAN_SHIFT_BAD)_spare/cdr_rx_enabled.v \
	    > $(SCAN_SHIFT_BAD)_spare/trace.log 2>&1; then \
	  cat $(SCAN_SHIFT_BAD)_spare/trace.log; echo "scan-shift-spare-bad: the tracer passed a spare flop on the scan enable"; exit 1; fi
	@grep -E 'on no chain' $(SCAN_SHIFT_BAD)_spare/trace.log || \
	  { tail -3 $(SCAN_SHIFT_BAD)_spare/trace.log; echo "scan-shift-spare-bad: the tracer failed for another reason"; exit 1; }
	@echo "scan-shift-spare-bad: the tracer refused the spare flop on the scan enable, as it must"
