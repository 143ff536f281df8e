# Release 1.3 from its release commit

# Release 1.3 was built as three ECOs on the release 1.0 layouts, by flows and patches that this branch
# no longer holds (runs/ keeps their records). make signoff-1.3 takes the tree of its release commit into
# a folder of its own, builds releases 1.0 to 1.3 there and signs 1.3 off as that commit's make signoff
# did. The tree comes from the repository's history, so a clone without it can't run these targets.
RELEASE_1.3_COMMIT := 00bc7e7
RELEASE_1.3_DIR := build/release_1.3
RELEASE_1.3_TREE := $(RELEASE_1.3_DIR)/tree

# Take the release tree out of the history
$(RELEASE_1.3_TREE)/Makefile:
	@git cat-file -e $(RELEASE_1.3_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release 1.3: FAIL: commit $(RELEASE_1.3_COMMIT) is not in this clone's history"; exit 1; }
	@rm -rf $(RELEASE_1.3_TREE) && mkdir -p $(RELEASE_1.3_TREE)
	@git archive $(RELEASE_1.3_COMMIT) | tar -x -C $(RELEASE_1.3_TREE)
	@echo "release 1.3: tree of $(RELEASE_1.3_COMMIT) in $(RELEASE_1.3_TREE)"

.PHONY: signoff-1.3 merge-equivalence merge-equivalence-bad

# Build releases 1.0 to 1.3 and sign 1.3 off
signoff-1.3: $(RELEASE_1.3_TREE)/Makefile
	$(MAKE) -C $(RELEASE_1.3_TREE) --no-print-directory signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Merged RTL synthesized by the release 1.3 scripts
# A second copy of the release tree takes this branch's rtl/ with the release 2.0 changes taken back, which
# is the RTL of the merge, so that both netlists come from the same synthesis scripts and constraints and
# differ only where the merge could have changed the RTL. The 2.0 changes have proofs of their own below.
MERGE_DIR := build/merge_equivalence
MERGE_TREE := $(MERGE_DIR)/tree
MERGE_LANE_NETLIST := $(MERGE_TREE)/build/cdr_lane/1_synth.v
MERGE_RX_NETLIST := $(MERGE_TREE)/build/cdr_rx/synth/cdr_rx.v
RELEASE_1.3_LANE_NETLIST := $(RELEASE_1.3_TREE)/build/mo/cdr_lane/1_synth.v
RELEASE_1.3_RX_NETLIST := $(RELEASE_1.3_TREE)/build/seq/cdr_rx/1_synth.v
MERGE_LANE_SWAP := 'u_buffer.write_pointer[0]$$_SDFFE_PP0P_' D 'u_buffer.write_pointer[1]$$_SDFFE_PP0P_' D
MERGE_LIBS := $(RX_SRAM)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(LANE_VIEWS)/cdr_lane_slow.lib

$(RELEASE_1.3_LANE_NETLIST) $(RELEASE_1.3_RX_NETLIST) &: $(RELEASE_1.3_TREE)/Makefile
	@$(MAKE) -C $(RELEASE_1.3_TREE) --no-print-directory mo-synth seq-synth

$(MERGE_LANE_NETLIST) $(MERGE_RX_NETLIST) &: $(RELEASE_1.3_TREE)/Makefile $(LANE_RTL) $(RX_RTL) $(EARLIER_PATCHES_1.3)
	@rm -rf $(MERGE_TREE) && mkdir -p $(MERGE_TREE)
	@git archive $(RELEASE_1.3_COMMIT) | tar -x -C $(MERGE_TREE)
	@rm -rf $(MERGE_TREE)/rtl && cp -r rtl $(MERGE_TREE)/
	@for patch in $(EARLIER_PATCHES_1.3); do \
	  patch -s -d $(MERGE_TREE) -p1 -R --batch --no-backup-if-mismatch < $$patch || { echo "merge: $$patch does not come off"; exit 1; }; \
	done
	@$(MAKE) -C $(MERGE_TREE) --no-print-directory lane-synth rx-synth

# Prove the merged synthesis equal to the release 1.3 synthesis at both levels
merge-equivalence: $(RELEASE_1.3_LANE_NETLIST) $(RELEASE_1.3_RX_NETLIST) $(MERGE_LANE_NETLIST) $(MERGE_RX_NETLIST) $(LANE_VIEWS)/cdr_lane_slow.lib
	@$(PROVE_NETLISTS) cdr_lane $(RELEASE_1.3_LANE_NETLIST) $(MERGE_LANE_NETLIST) $(MERGE_DIR)/lane
	@$(PROVE_NETLISTS) cdr_rx $(RELEASE_1.3_RX_NETLIST) $(MERGE_RX_NETLIST) $(MERGE_DIR)/top $(MERGE_LIBS)

# Show that the proof refuses a merged netlist with the inputs of two registers swapped
# In the lane the two swapped flops hold bits 0 and 1 of the elastic buffer's write pointer, in the top
# the sequence pairing's two new flags.
merge-equivalence-bad: $(RELEASE_1.3_LANE_NETLIST) $(RELEASE_1.3_RX_NETLIST) $(MERGE_LANE_NETLIST) $(MERGE_RX_NETLIST) $(LANE_VIEWS)/cdr_lane_slow.lib
	@mkdir -p $(MERGE_DIR)/bad
	@python3 scripts/swap_pin_net.py $(MERGE_LANE_NETLIST) $(MERGE_DIR)/bad/lane.v $(MERGE_LANE_SWAP)
	@python3 scripts/swap_pin_net.py $(MERGE_RX_NETLIST) $(MERGE_DIR)/bad/top.v 'u_align.paired_q$$_SDFF_PP0_' D \
	  'u_align.seq_due_q$$_SDFF_PP0_' D
	@status=0; \
	$(PROVE_NETLISTS) cdr_lane $(RELEASE_1.3_LANE_NETLIST) $(MERGE_DIR)/bad/lane.v $(MERGE_DIR)/bad/lane_proof; code=$$?; \
	  if [ $$code -ne 1 ]; then echo "merge: the lane proof ended with $$code on swapped inputs, not as not equivalent"; status=1; \
	  else echo "merge: the lane proof refused the swapped inputs, as it must"; fi; \
	$(PROVE_NETLISTS) cdr_rx $(RELEASE_1.3_RX_NETLIST) $(MERGE_DIR)/bad/top.v $(MERGE_DIR)/bad/top_proof $(MERGE_LIBS); code=$$?; \
	  if [ $$code -ne 1 ]; then echo "merge: the top proof ended with $$code on swapped inputs, not as not equivalent"; status=1; \
	  else echo "merge: the top proof refused the swapped inputs, as it must"; fi; \
	exit $$status

# Release 2.0 synthesis against the release 1.3 RTL
# Release 2.0 changes the top's RTL only where a register's load becomes an explicit enable, with the same
# value in every cycle, so the top's netlist must prove equal to the release 1.3 RTL of the release tree.
# The lane's elastic buffer entries see 0 at their data pins while their gates are shut, which leaves every
# register's value as in release 1.3, but the proof of the lane against the release 1.3 RTL ends without an
# answer (runs/cdr_2_0_power.rst). release-equivalence-lane stays as that listed miss.
RELEASE_1.3_SOURCE := $(RELEASE_1.3_TREE)/build/seq/source
RELEASE_1.3_LANE_RTL = $(addprefix $(RELEASE_1.3_SOURCE)/,$(LANE_RTL))
RELEASE_1.3_RX_RTL = $(addprefix $(RELEASE_1.3_SOURCE)/,$(RX_RTL))

.PHONY: release-equivalence release-equivalence-lane release-equivalence-bad
release-equivalence: $(RELEASE_1.3_RX_NETLIST) $(RX_NETLIST)
	@$(PROVE_TOP) cdr_rx $(RX_NETLIST) $(RX_BUILD)/synth/stages $(MERGE_DIR)/release_top cdr_lane $(RELEASE_1.3_RX_RTL)

release-equivalence-lane: $(RELEASE_1.3_LANE_NETLIST) $(LANE_BUILD)/1_synth.v
	@$(PROVE_LANE) cdr_lane $(LANE_BUILD)/1_synth.v $(LANE_BUILD)/1_synth_stages $(MERGE_DIR)/release_lane $(RELEASE_1.3_LANE_RTL)

# Show that the proof refuses a top whose status station ignores the fill
# The copy of the RTL drops fill from the station's load enable, so a fill step alone is lost.
RELEASE_BAD := $(MERGE_DIR)/release_bad
release-equivalence-bad: $(RELEASE_1.3_RX_NETLIST)
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)/rtl
	@cp $(RX_RTL) $(RELEASE_BAD)/rtl/
	@sed -i 's/assign status_change = {lane_lock, fill, /assign status_change = {lane_lock, /; s/!= {lock_q, fill_q, /!= {lock_q, /' \
	  $(RELEASE_BAD)/rtl/cdr_align_ctrl.sv
	@if cmp -s rtl/cdr_align_ctrl.sv $(RELEASE_BAD)/rtl/cdr_align_ctrl.sv; then echo "release: the RTL edit changed nothing"; exit 1; fi
	@$(SYNTHESIZE_TOP) cdr_rx $(RELEASE_BAD)/cdr_rx.v $(RELEASE_BAD)/stages $(RX_SDC) cdr_lane $(addprefix $(RELEASE_BAD)/,$(RX_RTL)) \
	  > $(RELEASE_BAD)/synth.log 2>&1 || { tail -5 $(RELEASE_BAD)/synth.log; exit 1; }
	@$(PROVE_TOP) cdr_rx $(RELEASE_BAD)/cdr_rx.v $(RELEASE_BAD)/stages $(RELEASE_BAD)/proof cdr_lane $(RELEASE_1.3_RX_RTL); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "release: the proof ended with $$status on the station without fill, not as not equivalent"; exit 1; fi; \
	  echo "release: the proof refused the station without fill, as it must"
