# OpenROAD-flow-scripts settings of hrc

HRC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
HRC_FLOW := $(HRC_ROOT)/flow
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# Design
export DESIGN_NAME = hrc
export DESIGN_NICKNAME = hrc
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(HRC_ROOT)/constraints/hrc_func.sdc
export SCAN_FREE = 1

# The flow drops SDC_FILE before the clock tree step, whose hook reads the SDC again
export HRC_SDC = $(SDC_FILE)
export HRC_SHIFT_SDC = $(HRC_ROOT)/constraints/hrc_shift.sdc

# Macros and corners
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast

# Steps that read one library take the slow corner
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Floorplan
OUTLINE_WIDTH ?= 2395
OUTLINE_HEIGHT ?= 1710
export OUTLINE_WIDTH OUTLINE_HEIGHT
export DIE_AREA := $(shell OUTLINE_WIDTH=$(OUTLINE_WIDTH) OUTLINE_HEIGHT=$(OUTLINE_HEIGHT) tclsh $(HRC_FLOW)/outline.tcl die)
export CORE_AREA := $(shell OUTLINE_WIDTH=$(OUTLINE_WIDTH) OUTLINE_HEIGHT=$(OUTLINE_HEIGHT) tclsh $(HRC_FLOW)/outline.tcl core)
HRC_OUTLINE ?= $(HRC_FLOW)/outline.tcl
HRC_PIN_ORDER ?= $(HRC_FLOW)/pin_order.cfg
export HRC_OUTLINE HRC_PIN_ORDER
export MAKE_TRACKS = $(HRC_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(HRC_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(HRC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(HRC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HRC_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(HRC_FLOW)/rows.tcl
export PDN_TCL = $(HRC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(HRC_FLOW)/notch_keepout.tcl

# Placement
export PLACE_DENSITY = 0.66
export MACRO_PLACE_HALO = 10 10
export POST_GLOBAL_PLACE_TCL = $(HRC_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(HRC_FLOW)/spares_place.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
# Sign-off's parasitics read single setup endpoints up to 22 ps worse than the flow's
# extraction (hrc4's runs), so the repairs aim 30 ps above zero.
export SETUP_SLACK_MARGIN = 0.03
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export PRE_CTS_TCL = $(HRC_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(HRC_FLOW)/cts_post.tcl

# Global route and its repairs
export PRE_GLOBAL_ROUTE_TCL = $(HRC_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HRC_FLOW)/grt_post.tcl

# Detailed routing and finishing
# Decap cells break the kit's Metal1 spacing rule M1.b next to some cells, so the rows are
# filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
