# Corner parasitics and timing views

# Layouts and outputs
# Each level is extracted at each corner from its final DEF, as the sign-off does, and each timing view is
# written from its layout database and that corner's parasitics. The layouts are those of RELEASE. Point
# CORNER_LANE_BUILD and CORNER_LANE_DB, or CORNER_RX_BUILD and CORNER_RX_DB, at another layout folder and its
# filled database or DEF, and CORNER_OUT at a folder of your own, to write the views of another layout.
# The top's flow, its models and its sign-off take the lane's views from CORNER_RX_LANE_VIEWS, the corner
# views written here.
CORNER_OUT ?= build/corner_views$(RELEASE_SUFFIX)
CORNER_LANE_BUILD ?= $(RELEASE_LANE_BUILD)
CORNER_LANE_DB ?= $(RELEASE_LANE_DB)
CORNER_LANE_LEF ?= $(CORNER_LANE_BUILD)/views/cdr_lane.lef
CORNER_LANE_PORTS ?= $(CORNER_LANE_BUILD)/views/cdr_lane.ports
CORNER_RX_BUILD ?= $(RELEASE_RX_BUILD)
CORNER_RX_DB ?= $(RELEASE_RX_DB)
CORNER_RX_LANE_VIEWS ?= $(RELEASE_RX_LANE_VIEWS)

CORNER_LANE := $(CORNER_OUT)/cdr_lane
CORNER_RX := $(CORNER_OUT)/cdr_rx
CORNERS_ALL := slow typ fast
CORNER_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
CORNER_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CORNER_SRAM_MASTER := RM_IHPSG13_2P_256x16_c2_bm_bist
CORNER_KIT_LEFS := $(CORNER_KIT)/lef/sg13g2_tech.lef $(CORNER_KIT)/lef/sg13g2_stdcell.lef

# Corner names and Liberty files
# The sign-off names each corner's SPEF after the cells' corner. The kit's fast SRAM view is at -55 C, and
# is paired with the -40 C cells as in the sign-off.
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_typ := typ_1p20V_25C
CORNER_NAME_fast := fast_1p32V_m40C
CORNER_SRAM_NAME_slow := slow_1p08V_125C
CORNER_SRAM_NAME_typ := typ_1p20V_25C
CORNER_SRAM_NAME_fast := fast_1p32V_m55C
corner_cells = $(CORNER_KIT)/lib/sg13g2_stdcell_$(CORNER_NAME_$(1)).lib
corner_sram = $(CORNER_SRAM)/lib/$(CORNER_SRAM_MASTER)_$(CORNER_SRAM_NAME_$(1)).lib
corner_spef = $(2)/parasitics/$(CORNER_NAME_$(1)).spef

# Lane modes with views of their own
# The lane's shift-mode views (cdr_lane_shift_CORNER.lib) are written from constraints/cdr_lane_shift.sdc
# beside the functional ones (cdr_lane_CORNER.lib), from the same extraction.
CORNER_MODES := shift
corner_mode_libs = $(foreach mode,$(CORNER_MODES),$(foreach corner,$(CORNERS_ALL),$(1)/cdr_lane_$(mode)_$(corner).lib))

# Stamp a level's layout files by content
# The layouts are read as they stand and never built from here, because each level's own flow owns them.
# A missing file stops the target, and the extraction and views run again only when the content changes.
define corner_stamp
$(1): FORCE $(filter $(CORNER_OUT)/%,$(2))
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new 2> $$@.missing || { sed 's/^/corner: FAIL: /' $$@.missing; rm -f $$@.new $$@.missing; exit 1; }
	@rm -f $$@.missing
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Extract one level at one corner
# The extraction runs in OpenROAD, as the sign-off's does, because the router's own extractor gives up to
# a third more capacitance on single nets with the same rules. The typical run also writes the netlist
# that the parasitics name, so that each output folder reads like a sign-off folder for the flat and
# hierarchical timing runs.
define corner_extract
$(if $(filter typ,$(2)),$(3)/layout/final.v ,)$(call corner_spef,$(2),$(3)) &: $(3)/layout.md5 flow/common/corner_spef.tcl
	@echo "corner: $(1) $(2) extraction"
	@mkdir -p $(3)/logs $(3)/layout
	@CORNER=$(2) CORNER_DEF=$(abspath $(4)) CORNER_LEFS="$(5)" CORNER_SPEF=$(abspath $(call corner_spef,$(2),$(3))) \
	  $(if $(filter typ,$(2)),CORNER_NETLIST=$(abspath $(3))/layout/final.v) \
	  openroad -no_init -no_splash -threads 1 -exit flow/common/corner_spef.tcl > $(3)/logs/spef_$(2).log 2>&1; \
	  status=$$$$?; grep '^spef: ' $(3)/logs/spef_$(2).log; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^spef: wrote' $(3)/logs/spef_$(2).log; then \
	    tail -20 $(3)/logs/spef_$(2).log; rm -f $(call corner_spef,$(2),$(3)); exit 1; fi
endef

# Write one level's timing view at one corner in a session of its own
# The layout is the router's database or a DEF, which takes the macros' LEFs of the eighth argument. A
# mode named in the ninth writes DESIGN_MODE_CORNER.lib from that mode's SDC, the functional mode
# DESIGN_CORNER.lib.
define corner_view
$(3)/views/$(1)$(if $(9),_$(9))_$(2).lib: $(3)/layout.md5 $(call corner_spef,$(2),$(3)) $(5) flow/common/corner_view.tcl \
    flow/common/flow.tcl
	@echo "corner: $(1) $(2)$(if $(9), $(9)) timing view"
	@mkdir -p $(3)/logs $(3)/views
	@FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(dir $(4))) FLOW_HOOKS=$(LAYOUT_HOOKS) VIEW_DESIGN=$(1) VIEW_CORNER=$(2) \
	  VIEW_NAME=$(1)$(if $(9),_$(9)) VIEW_LAYOUT=$(abspath $(4)) VIEW_SPEF=$(abspath $(call corner_spef,$(2),$(3))) \
	  VIEW_DIR=$(abspath $(3))/views VIEW_LIBS="$(abspath $(6))" VIEW_SDC=$(abspath $(5)) VIEW_DROP="$(7)" VIEW_LEFS="$(8)" \
	  $(LAYOUT) flow/common/corner_view.tcl > $(3)/logs/view$(if $(9),_$(9))_$(2).log 2>&1; \
	  status=$$$$?; grep '^views: ' $(3)/logs/view$(if $(9),_$(9))_$(2).log; \
	  if [ $$$$status -ne 0 ] || [ ! -s $$@ ]; then tail -20 $(3)/logs/view$(if $(9),_$(9))_$(2).log; rm -f $$@; exit 1; fi
endef

# Lane
$(eval $(call corner_stamp,$(CORNER_LANE)/layout.md5,$(CORNER_LANE_BUILD)/final.def $(CORNER_LANE_DB) $(CORNER_LANE_LEF)))
$(foreach corner,$(CORNERS_ALL),$(eval $(call corner_extract,cdr_lane,$(corner),$(CORNER_LANE),$(CORNER_LANE_BUILD)/final.def,$(CORNER_KIT_LEFS))))
$(foreach corner,$(CORNERS_ALL),$(eval $(call corner_view,cdr_lane,$(corner),$(CORNER_LANE),$(CORNER_LANE_DB),$(LANE_SDC),$(call corner_cells,$(corner)),set_driving_cell)))
$(foreach corner,$(CORNERS_ALL),$(if $(CORNER_MODES),$(eval $(call corner_view,cdr_lane,$(corner),$(CORNER_LANE),$(CORNER_LANE_DB),\
  $(LANE_SHIFT_SDC),$(call corner_cells,$(corner)),set_driving_cell,,shift))))

$(CORNER_LANE)/views/cdr_lane.lef: $(CORNER_LANE)/layout.md5
	@mkdir -p $(dir $@)
	@cp $(CORNER_LANE_LEF) $@

$(CORNER_LANE)/views/cdr_lane.gds: $(CORNER_LANE)/layout.md5 $(CORNER_LANE_BUILD)/final.gds
	@mkdir -p $(dir $@)
	@cp $(CORNER_LANE_BUILD)/final.gds $@

CORNER_LANE_VIEWS := $(CORNER_LANE)/views/cdr_lane.lef $(CORNER_LANE)/views/cdr_lane.gds $(foreach corner,$(CORNERS_ALL),$(CORNER_LANE)/views/cdr_lane_$(corner).lib) \
  $(call corner_mode_libs,$(CORNER_LANE)/views)
CORNER_LANE_SPEFS := $(foreach corner,$(CORNERS_ALL),$(call corner_spef,$(corner),$(CORNER_LANE)))

# Top
# The top's DEF holds the lanes and the SRAMs as macros, so their abstracts are read with the kit's.
CORNER_RX_LEFS := $(CORNER_KIT_LEFS) $(CORNER_SRAM)/lef/$(CORNER_SRAM_MASTER).lef $(abspath $(CORNER_RX_LANE_VIEWS))/cdr_lane.lef
CORNER_RX_LANE_FILES := $(CORNER_RX_LANE_VIEWS)/cdr_lane.lef $(foreach corner,$(CORNERS_ALL),$(CORNER_RX_LANE_VIEWS)/cdr_lane_$(corner).lib)
$(eval $(call corner_stamp,$(CORNER_RX)/layout.md5,$(CORNER_RX_BUILD)/final.def $(CORNER_RX_DB) $(CORNER_RX_LANE_FILES)))
$(foreach corner,$(CORNERS_ALL),$(eval $(call corner_extract,cdr_rx,$(corner),$(CORNER_RX),$(CORNER_RX_BUILD)/final.def,$(CORNER_RX_LEFS))))
$(foreach corner,$(CORNERS_ALL),$(eval $(call corner_view,cdr_rx,$(corner),$(CORNER_RX),$(CORNER_RX_DB),$(RX_SDC),\
  $(call corner_cells,$(corner)) $(call corner_sram,$(corner)) $(CORNER_RX_LANE_VIEWS)/cdr_lane_$(corner).lib,\
  set_driving_cell set_timing_derate,$(filter-out $(CORNER_KIT_LEFS),$(CORNER_RX_LEFS)))))

CORNER_RX_SPEFS := $(foreach corner,$(CORNERS_ALL),$(call corner_spef,$(corner),$(CORNER_RX)))
CORNER_RX_MODELS := $(foreach corner,$(CORNERS_ALL),$(CORNER_RX)/views/cdr_rx_$(corner).lib)

# Lane views of every mode in the folder that the top reads
# The functional views and the abstract come first from the lane's own flow. The lane's corner folder
# is then brought up to date by corner-lane-views, which writes the views of the other modes beside them
# from the same extraction and checks the folder, and leaves every file whose inputs are unchanged.
# Releases without such views have nothing to write.
CORNER_RX_LANE_CORNER := $(patsubst %/cdr_lane/views,%,$(CORNER_RX_LANE_VIEWS))

.PHONY: lane-mode-views
lane-mode-views: $(if $(CORNER_MODES),$(CORNER_RX_LANE_FILES))
ifneq ($(CORNER_MODES),)
	@case $(CORNER_RX_LANE_VIEWS) in */cdr_lane/views) ;; \
	  *) echo "corner: FAIL: $(CORNER_RX_LANE_VIEWS) is no corner folder's cdr_lane/views"; exit 1;; esac
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory corner-lane-views CORNER_LANE_BUILD=$(RELEASE_LANE_BUILD) \
	  CORNER_LANE_DB=$(RELEASE_LANE_DB) CORNER_OUT=$(CORNER_RX_LANE_CORNER)
endif

.PHONY: corner-spef corner-lane-views corner-lane-views-bad corner-spef-check corner-spef-check-bad
.PHONY: corner-hier-flat corner-hier-flat-bad handoff-corner-views

corner-spef: $(CORNER_LANE_SPEFS) $(CORNER_RX_SPEFS)

# Check the lane's views against its RTL
corner-lane-views: $(CORNER_LANE_VIEWS) $(CORNER_LANE)/layout/final.v
	@FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(LANE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(LANE_SHIFT_SDC) \
	  VIEWS_DIR=$(CORNER_LANE)/views PORTS_FILE=$(CORNER_LANE_PORTS) \
	  openroad -no_init -exit flow/cdr_lane/check_views.tcl > $(CORNER_LANE)/logs/check_views.log 2>&1; \
	  status=$$?; grep '^check:' $(CORNER_LANE)/logs/check_views.log; exit $$status

# Show that a view is refused where a loaded net lacks parasitics
# The copy of the slow SPEF loses its largest net.
CORNER_BAD := $(CORNER_OUT)/bad
corner-lane-views-bad: $(call corner_spef,slow,$(CORNER_LANE))
	@rm -rf $(CORNER_BAD)/views && mkdir -p $(CORNER_BAD)/views
	@awk -v net="$$(awk '$$1 == "*D_NET" && $$3 + 0 > most { most = $$3 + 0; name = $$2 } END { print name }' $<)" \
	  '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' $< > $(CORNER_BAD)/views/cut.spef
	@if cmp -s $< $(CORNER_BAD)/views/cut.spef; then echo "corner: the SPEF edit changed nothing"; exit 1; fi
	@FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(CORNER_LANE_BUILD)) FLOW_HOOKS=$(LAYOUT_HOOKS) VIEW_DESIGN=cdr_lane \
	  VIEW_CORNER=slow VIEW_LAYOUT=$(abspath $(CORNER_LANE_DB)) VIEW_SPEF=$(abspath $(CORNER_BAD))/views/cut.spef \
	  VIEW_DIR=$(abspath $(CORNER_BAD))/views VIEW_LIBS="$(call corner_cells,slow)" VIEW_SDC=$(CURDIR)/$(LANE_SDC) \
	  VIEW_DROP=set_driving_cell $(LAYOUT) flow/common/corner_view.tcl > $(CORNER_BAD)/views/view.log 2>&1; \
	  status=$$?; grep -m 3 'lack parasitics' $(CORNER_BAD)/views/view.log; \
	  if [ $$status -eq 0 ] || ! grep -q '1 loaded drivers lack parasitics' $(CORNER_BAD)/views/view.log; then \
	    echo "corner: the view was written without the parasitics of a loaded net"; exit 1; fi; \
	  echo "corner: the view was refused without the parasitics of a loaded net, as it must"

# Compare the extraction with the sign-off's
# Each corner's SPEF must match the sign-off's of the same layout within CORNER_WITHIN per cent, in total and
# net by net, and in the wire delays of the largest nets. The sign-off folders must hold the same layouts.
CORNER_WITHIN ?= 0.1
CORNER_LANE_SIGNOFF ?= $(RELEASE_LANE_SIGNOFF)
CORNER_RX_SIGNOFF ?= $(RELEASE_RX_SIGNOFF)
CORNER_COMPARE := python3 scripts/compare_spef.py --within $(CORNER_WITHIN)

define corner_compare
.PHONY: corner-spef-check-$(1)-$(2)
corner-spef-check-$(1)-$(2): $(call corner_spef,$(2),$(4))
	@echo "corner: $(1) $(2) against $(3)"
	@$(CORNER_COMPARE) --ours $(call corner_spef,$(2),$(4)) --theirs $(3)/parasitics/$(CORNER_NAME_$(2)).spef \
	  --netlist $(3)/layout/final.v --top $(1) $(foreach lib,$(5),--lib $(lib)) > $(4)/logs/compare_$(2).log 2>&1; \
	  status=$$$$?; cat $(4)/logs/compare_$(2).log; exit $$$$status
endef

$(foreach corner,$(CORNERS_ALL),$(eval $(call corner_compare,cdr_lane,$(corner),$(CORNER_LANE_SIGNOFF),$(CORNER_LANE),\
  $(call corner_cells,$(corner)))))
$(foreach corner,$(CORNERS_ALL),$(eval $(call corner_compare,cdr_rx,$(corner),$(CORNER_RX_SIGNOFF),$(CORNER_RX),\
  $(call corner_cells,$(corner)) $(call corner_sram,$(corner)) $(CORNER_RX_LANE_VIEWS)/cdr_lane_$(corner).lib)))

corner-spef-check: $(foreach level,cdr_lane cdr_rx,$(foreach corner,$(CORNERS_ALL),corner-spef-check-$(level)-$(corner)))

# Show that the comparison refuses the router's nominal extraction at the slow corner
corner-spef-check-bad:
	@mkdir -p $(CORNER_BAD)
	@$(CORNER_COMPARE) --ours $(CORNER_LANE_BUILD)/final.spef --theirs $(CORNER_LANE_SIGNOFF)/parasitics/$(CORNER_NAME_slow).spef \
	  --netlist $(CORNER_LANE_SIGNOFF)/layout/final.v --top cdr_lane --lib $(call corner_cells,slow) > $(CORNER_BAD)/compare.log 2>&1; \
	  status=$$?; grep -E 'total|FAIL' $(CORNER_BAD)/compare.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL: total capacitance differs' $(CORNER_BAD)/compare.log; then \
	    echo "corner: the comparison passed the nominal extraction"; exit 1; fi; \
	  echo "corner: the comparison refused the nominal extraction, as it must"

# Hierarchical against flat timing with the corner views
# The lane's views replace the router's nominal ones, and every group must then agree with the flat run
# within CORNER_HIER_WITHIN ns. The views are those that the top's models take. Both runs read the
# sign-off folders (FLAT_LANE_DIR, FLAT_TOP_DIR); for a layout not yet signed off, point these at
# $(CORNER_OUT)/cdr_lane and $(CORNER_OUT)/cdr_rx, which hold the same files.
CORNER_HIER_WITHIN ?= 0.05

corner-hier-flat: $(CORNER_RX_LANE_FILES) lane-mode-views
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory hier-flat HIER_VIEWS=$(CORNER_RX_LANE_VIEWS) \
	  HIER_OUT=$(CORNER_OUT)/hier_flat HIER_OPTIONS="--within $(CORNER_HIER_WITHIN)"

# Show that the comparison refuses the router's nominal views, whose outputs are optimistic at the slow corner
corner-hier-flat-bad:
	@mkdir -p $(CORNER_BAD)
	@$(MAKE) --no-print-directory hier-flat HIER_VIEWS=$(RELEASE_LANE_VIEWS) HIER_OUT=$(CORNER_BAD)/hier_flat \
	  HIER_OPTIONS="--within $(CORNER_HIER_WITHIN) --modes func --corners slow" > $(CORNER_BAD)/hier_flat.log 2>&1; \
	  status=$$?; grep -m 5 'FAIL' $(CORNER_BAD)/hier_flat.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'hier: FAIL: func slow: .* setup differs by' $(CORNER_BAD)/hier_flat.log; then \
	    echo "corner: the comparison passed the nominal views"; exit 1; fi; \
	  echo "corner: the comparison refused the nominal views, as it must"

# Top's hand-off views from each corner's parasitics
# The abstract, the check and the flat GDS are those of make handoff-views, and read CORNER_RX_DB and
# final.gds of CORNER_RX_BUILD. Only the timing models differ, each written from its corner's extraction
# of the top and the lane's view of the same corner.
HANDOFF_CORNER_ENV = FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(dir $(CORNER_RX_DB))) \
  ABSTRACT_STAGE=$(basename $(notdir $(CORNER_RX_DB))) SDC_FILE=$(CURDIR)/$(RX_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(RX_SHIFT_SDC) \
  NETLIST=$(CURDIR)/$(RELEASE_RX_NETLIST) LANE_VIEWS=$(abspath $(CORNER_RX_LANE_VIEWS)) FLOW_HOOKS=$(LAYOUT_HOOKS) \
  ABSTRACT_DIR=$(abspath $(CORNER_RX)/views)

define handoff_corner_step
	@$(HANDOFF_CORNER_ENV) ABSTRACT_VIEW=$(1) $(LAYOUT) flow/cdr_rx/abstract.tcl > $(CORNER_RX)/logs/abstract_$(1).log 2>&1; \
	  status=$$?; grep -E '^(abstract|check): ' $(CORNER_RX)/logs/abstract_$(1).log; \
	  if [ $$status -ne 0 ]; then tail -20 $(CORNER_RX)/logs/abstract_$(1).log; echo "handoff: FAIL: view $(1)"; exit 1; fi
endef

handoff-corner-views: $(CORNER_RX_MODELS)
	$(call handoff_corner_step,lef)
	$(call handoff_corner_step,check)
	@$(HANDOFF_PYTHON) -c '$(HANDOFF_FLATTEN)' $(CORNER_RX_BUILD)/final.gds $(CORNER_RX)/views/cdr_rx_flat.gds \
	  > $(CORNER_RX)/logs/flatten.log 2>&1; status=$$?; cat $(CORNER_RX)/logs/flatten.log; \
	  if [ $$status -ne 0 ] || [ ! -s $(CORNER_RX)/views/cdr_rx_flat.gds ]; then echo "handoff: FAIL: no flat GDS"; exit 1; fi
