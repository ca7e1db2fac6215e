# Layout settings for corr_chip, by stage of the flow

PROJECT_DIR ?= $(CURDIR)
FLOW_DIR = $(PROJECT_DIR)/flow

# What differs by level (core side, macro places, grid pitch, placement density, port trees, routed hold repair)
# is in the level's settings file, which the top make file names.
LEVEL_SETTINGS ?= $(FLOW_DIR)/levels/corr_chip.mk
include $(LEVEL_SETTINGS)
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

export DESIGN_NAME = corr_chip
export DESIGN_NICKNAME = corr_chip
export PLATFORM = ihp-sg13g2

# views: standard cells, pads, bond pad and the three memory macros
MEMORIES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_GDS = $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Pad cells are never used as logic, and fill goes without decap cells, which break Metal1 rules here.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# constraints
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc

# floorplan: a square core inside the pad ring, with 40 um between the pads and the core for the supply ring.
# The core starts on a whole site and a whole row and takes the sites and rows that cover CORE_SIDE.
# The level's settings give the side.
CORE_INSET = 360
DIE_SIDE := $(shell echo $$(( $(CORE_SIDE) + 2 * $(CORE_INSET) )))
CORE_X0 := $(shell awk 'BEGIN {printf "%.2f", int($(CORE_INSET) / 0.48 + 0.999) * 0.48}')
CORE_Y0 := $(shell awk 'BEGIN {printf "%.2f", int($(CORE_INSET) / 3.78 + 0.999) * 3.78}')
CORE_X1 := $(shell awk 'BEGIN {n = int($(CORE_SIDE) / 0.48); if (n * 0.48 < $(CORE_SIDE)) n++; printf "%.2f", $(CORE_X0) + n * 0.48}')
CORE_Y1 := $(shell awk 'BEGIN {n = int($(CORE_SIDE) / 3.78); if (n * 3.78 < $(CORE_SIDE)) n++; printf "%.2f", $(CORE_Y0) + n * 3.78}')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_X0) $(CORE_Y0) $(CORE_X1) $(CORE_Y1)
export MAKE_TRACKS = $(FLOW_DIR)/floorplan/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/floorplan/layers.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/keep_pads.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan/pad_ring.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/floorplan/rows.tcl
export PDN_TCL = $(FLOW_DIR)/floorplan/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan/pad_straps.tcl
export DONT_BUFFER_PORTS = 1

# scan: flops become scan flops before the power grid, and the chains are stitched after a first placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan/stitch.tcl

# placement, at the level's density target; the trees of the reset and scan enable pads are built once slew and
# load are repaired
export POST_RESIZE_TCL = $(FLOW_DIR)/place/port_trees.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# clock tree: the kit's fanout limit of 8 binds the tree's leaves too, and the tree is timed and repaired
# with the constraints read again once it stands
export CTS_ARGS ?= -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export SHIFT_SDC = $(FLOW_DIR)/constraints/shift.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts/repair.tcl
export HOLD_SLACK_MARGIN = 0.15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/layers.tcl

# detailed route; hold is repaired once more on the routed wires, and the fill cells follow
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/routed_hold.tcl
