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
