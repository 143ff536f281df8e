# Bus plan of the routed top

BUS_PLAN_BUILD ?= $(RELEASE_RX_BUILD)
BUS_PLAN_DEF ?= $(BUS_PLAN_BUILD)/final.def
BUS_PLAN_REPORT ?= $(BUS_PLAN_BUILD)/reports/bus_plan.rpt
BUS_PLAN_LOG ?= $(BUS_PLAN_BUILD)/logs/bus_plan.log
BUS_PLAN_VIEWS ?= $(RELEASE_RX_LANE_VIEWS)
BUS_PLAN_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $(BUS_PLAN_VIEWS)/cdr_lane.lef

# Measure the buses on the routed layout as it stands
# The target never builds the layout, so that it can run beside a rebuild. Run it again once the
# rebuild has written a new final.def.
.PHONY: bus-plan
bus-plan: SHELL := /bin/bash
bus-plan:
	@test -f $(BUS_PLAN_DEF) || { echo "bus_plan: FAIL: no routed layout $(BUS_PLAN_DEF), run make rx-final"; exit 1; }
	@mkdir -p $(dir $(BUS_PLAN_REPORT)) $(dir $(BUS_PLAN_LOG))
	@set -o pipefail; BUS_DEF=$(BUS_PLAN_DEF) BUS_REPORT=$(BUS_PLAN_REPORT) BUS_LEFS="$(BUS_PLAN_LEFS)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/bus_plan.tcl 2>&1 | tee $(BUS_PLAN_LOG) | grep -v '^\[INFO'
