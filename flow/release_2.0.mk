# Release 2.0 from its release commit

# Release 2.0 was built from rtl/ through every stage at 7.5 ns. make signoff-2.0 takes the tree of its
# release commit into a folder of its own and runs that tree's make signoff there. Its merge and release
# proofs take release 1.3 from the history, so the tree's git commands read this clone's repository.
RELEASE_2.0_COMMIT := 19515c6
RELEASE_2.0_DIR := build/release_2.0
RELEASE_2.0_TREE := $(RELEASE_2.0_DIR)/tree

# Take the release tree out of the history
$(RELEASE_2.0_TREE)/Makefile:
	@git cat-file -e $(RELEASE_2.0_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release 2.0: FAIL: commit $(RELEASE_2.0_COMMIT) is not in this clone's history"; exit 1; }
	@rm -rf $(RELEASE_2.0_TREE) && mkdir -p $(RELEASE_2.0_TREE)
	@git archive $(RELEASE_2.0_COMMIT) | tar -x -C $(RELEASE_2.0_TREE)
	@echo "release 2.0: tree of $(RELEASE_2.0_COMMIT) in $(RELEASE_2.0_TREE)"

.PHONY: signoff-2.0 release-2.0-tree

release-2.0-tree: $(RELEASE_2.0_TREE)/Makefile

# Build release 2.0 and sign it off
signoff-2.0: $(RELEASE_2.0_TREE)/Makefile
	GIT_DIR=$(abspath $(shell git rev-parse --git-dir)) $(MAKE) -C $(RELEASE_2.0_TREE) --no-print-directory signoff \
	  SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Release 2.0's layouts timed at 6.667 ns
# A copy of the release tree's sources, with core_clk and its one-period bounds at 6.667 ns in both
# functional SDCs and the port budgets as released, runs the sign-off's timing checks on the layouts that
# make signoff-2.0 built. Its reports give the paths that release 3.0 had to mend.
RELEASE_2.0_GRADE := $(RELEASE_2.0_DIR)/grade150

.PHONY: measure-2.0-grade150
measure-2.0-grade150: $(RELEASE_2.0_TREE)/Makefile
	@test -f $(RELEASE_2.0_TREE)/build/cdr_rx/final.def || { echo "measure-2.0: run make signoff-2.0 first"; exit 1; }
	@rm -rf $(RELEASE_2.0_GRADE) && mkdir -p $(RELEASE_2.0_GRADE)/project
	@cd $(RELEASE_2.0_TREE) && tar -c --exclude=./build . | tar -x -C $(abspath $(RELEASE_2.0_GRADE))/project
	@ln -s $(abspath $(RELEASE_2.0_TREE))/build $(RELEASE_2.0_GRADE)/project/build
	@for sdc in cdr_lane_func cdr_rx_func; do \
	  sed -i -e 's/-period 7\.5 /-period 6.667 /' -e 's/\] 7\.5$$/] 6.667/' $(RELEASE_2.0_GRADE)/project/constraints/$$sdc.sdc; \
	  test $$(grep -c '6\.667' $(RELEASE_2.0_GRADE)/project/constraints/$$sdc.sdc) -ge 3 || { echo "measure-2.0: $$sdc.sdc not at 6.667 ns"; exit 1; }; \
	done
	@cd $(RELEASE_2.0_GRADE)/project && status=0; for level in cdr_lane cdr_rx; do \
	  signoff run signoff/$$level.toml --only parasitics,corners,slack,clocks --out $(abspath $(RELEASE_2.0_GRADE))/$$level \
	    > $(abspath $(RELEASE_2.0_GRADE))/$$level.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +fail |^figures|^SIGNOFF' $(abspath $(RELEASE_2.0_GRADE))/$$level.log; \
	  grep -q '^SIGNOFF PARTIAL' $(abspath $(RELEASE_2.0_GRADE))/$$level.log || \
	    grep -q '^FAIL  slack' $(abspath $(RELEASE_2.0_GRADE))/$$level.log || status=1; \
	done; exit $$status
	@python3 scripts/slack_classes.py $(RELEASE_2.0_GRADE)/cdr_lane/timing/func/slow_1p08V_125C/sta.tsv \
	  $(RELEASE_2.0_GRADE)/cdr_rx/timing/func/slow_1p08V_125C/sta.tsv
