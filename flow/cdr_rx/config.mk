# Receive core top

export DESIGN_NAME = cdr_rx
export DESIGN_NICKNAME = cdr_rx
export PLATFORM = ihp-sg13g2

CDR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CDR_RX_FLOW = $(CDR_ROOT)/flow/cdr_rx

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(CDR_ROOT)/build/cdr_rx/synth/cdr_rx.v
export SDC_FILE = $(CDR_ROOT)/constraints/cdr_rx_func.sdc

# Deskew SRAMs
export SRAM_MASTER = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef

# Lane partition views
LANE_DIR ?= $(CDR_ROOT)/build/cdr_lane/results/ihp-sg13g2/cdr_lane/base
export LANE_LEF ?= $(LANE_DIR)/cdr_lane.lef

# Libraries at both corners
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib $(LANE_DIR)/cdr_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib $(LANE_DIR)/cdr_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds $(LANE_DIR)/cdr_lane.gds

# Floorplan
# The outline follows from the lane and SRAM sizes, so it is recomputed whenever the lane's LEF changes.
OUTLINE = LANE_LEF=$(LANE_LEF) SRAM_LEF=$(SRAM_LEF) SRAM_MASTER=$(SRAM_MASTER) tclsh $(CDR_RX_FLOW)/outline.tcl
export DIE_AREA := $(shell $(OUTLINE) die_area)
export CORE_AREA := $(shell $(OUTLINE) core_area)
export MAKE_TRACKS = $(CDR_RX_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(CDR_RX_FLOW)/fastroute.tcl
export FOOTPRINT_TCL = $(CDR_RX_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(CDR_RX_FLOW)/tapcell.tcl
export MACRO_PLACE_HALO = 2 2

# The platform adds its pad views whenever FOOTPRINT_TCL is set. This block has no pads.
export LOAD_ADDITIONAL_FILES = 0

# Power grid
export PDN_TCL = $(CDR_RX_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export NUM_CORES = 4
