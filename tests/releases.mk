# Sources of the test runs

# The runs take the merged sources in place, and their logs go to build folders named after the release
# that brought each run.
ECO_BUILD := build/eco
ECO_SOURCE := .
MO_BUILD := build/mo
MO_SOURCE := .
SEQ_BUILD := build/seq
SEQ_SOURCE := .
SOURCE_TREES := rtl tb tests

# Earlier releases' RTL with the merged tests
# The tests that must refuse an earlier release run on the merged sources with the later releases' RTL
# changes taken back, in reverse order, by the patches that made them. Taking all ten back gives the
# release 1.0 RTL exactly, the first two the release 3.0 RTL, the first four the release 2.0 RTL and the
# first six the release 1.3 RTL.
EARLIER_PATCHES_3.0 := tests/releases/3.1_cdr_rx.patch tests/releases/3.1_cdr_lane.patch
EARLIER_PATCHES_2.0 := $(EARLIER_PATCHES_3.0) tests/releases/3.0_cdr_rx.patch tests/releases/3.0_cdr_lane.patch
EARLIER_PATCHES_1.3 := $(EARLIER_PATCHES_2.0) tests/releases/2.0_cdr_rx.patch tests/releases/2.0_cdr_lane.patch
EARLIER_PATCHES_1.2 := $(EARLIER_PATCHES_1.3) tests/releases/1.3_cdr_rx.patch
EARLIER_PATCHES_1.1 := $(EARLIER_PATCHES_1.2) tests/releases/1.2_cdr_lane.patch
EARLIER_PATCHES_1.0 := $(EARLIER_PATCHES_1.1) tests/releases/1.1_cdr_rx.patch tests/releases/1.1_cdr_lane.patch

# Stamp the sources and patches by content
# Each make writes its own temporary file, because the CI lists stamp side by side.
build/sources.inputs: $(shell find $(SOURCE_TREES) tests/releases -type f | sort) FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; md5sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Copy the sources and take the later releases' changes back
define earlier_release
$(2)/applied: build/sources.inputs $(EARLIER_PATCHES_$(1))
	@echo "tests: sources of release $(1) in $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@cp -r $(SOURCE_TREES) $(2)/
	@for patch in $(EARLIER_PATCHES_$(1)); do \
	  patch -s -d $(2) -p1 -R --batch --no-backup-if-mismatch < $$$$patch || { echo "tests: $$$$patch does not come off"; exit 1; }; \
	done
	@printf '%s\n' $(EARLIER_PATCHES_$(1)) > $$@
endef

# Plant a deliberate test bug in a copy of the sources
define test_bug_tree
$(1)/%/applied: tests/faults/%.patch build/sources.inputs
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp -r $(SOURCE_TREES) $$(@D)/
	@patch -s -d $$(@D) -p1 --batch < $$< || { echo "tests: $$< does not apply"; exit 1; }
	@touch $$@
endef
