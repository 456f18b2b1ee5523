# PROJECT
FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# SOURCES
# RTL_SEARCH is searched in order, one module per file, so a stub folder
# placed ahead of rtl/ stands in for a level that is not written yet.
RTL_SEARCH ?= $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     := $(shell $(FLOW_DIR)/scripts/rtl_files.py $(DESIGN_NAME) $(RTL_SEARCH))
export SDC_FILE          ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

FAKERAM_DIR          = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FAKERAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FAKERAM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Only a partition's typical timing view, which sign-off's power and typical
# checks read at the top, uses this list.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# With CORNERS set, only synthesis reads LIB_FILES. It maps to the first Vt
# alone, so LVT and SLVT cells come only from timing repair and the SLVT
# share stays within its limit.
override export LIB_FILES = $(subst PLACEHOLDER,$(PRIMARY_VT_TAG),$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override survives. Its own entries stay, ICG cells are allowed because the
# RTL instantiates them, and DFFHQx4 goes because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

# SYNTHESIS
# No full-adder cells, and ABC's area script, which maps for delay here. The
# kit's FA and HA cells made the slice 28 % smaller but its multipliers and
# requantizers 550 ps slower before repair (First synthesis, section Mapping).
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Each level names in KEPT_NETS the nets that revision A1 taps, and the hook
# makes them dont_touch in the first database.
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/synth_post.tcl

# FLOORPLAN
export MIN_ROUTING_LAYER   = M2
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export MACRO_PIN_CHANNEL   = 8.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl

# SCAN AND SPARES
# Chains are stitched and spare groups placed after global placement.
export SCAN_CHAIN_LIMIT = 700
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export SPARE_PITCH      = 30
export SPARE_SHARE      = 2.6
export SPARE_TIE_CELL   = TIELOx1_ASAP7_75t_R L

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/scripts/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place_post.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT   = 100

# CLOCK TREE
# BUFx12 in LVT, with the wire estimate of the clock layers. On the slice,
# RVT buffers gave 300 to 380 ps of latency at the flops, LVT 235 to 320 and
# LVT with sinks clustered 30 at a time within 60 um 234 to 304. The hooks
# take the memories' clock pins off before the tree and hang them on its
# register leaves after it. The stock repair after the tree runs before the
# port budgets see the tree, so the hook reads the SDC again and repairs then.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 60
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export PROJECT_SDC            = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
export CTS_MEMORY_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MEMORY_OFFSET = 6.0

# Clock gates are copied down to the leaves, CTS_GATE_LEAF registers within
# CTS_GATE_SPAN um at most for each copy, and stand in the register tree.
export CTS_GATE_LEAF  = 24
export CTS_GATE_SPAN  = 40
export CTS_GATE_CELL  = ICGx4_ASAP7_75t_L
export CTS_GATE_PROXY = DFFHQNx1_ASAP7_75t_L

# Setup is repaired to a margin from the tree on, because extraction after
# detailed routing cost the first routed slice 16 ps.
export REPAIR_SETUP_MARGIN    = 15
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/global_route_pre.tcl

# FINISHING
# The kit's fakeregfile has no layout, so the GDS merge must allow it. The
# hook ties the supply pins of the dont_touch spare cells, which the flow's
# own global_connect leaves alone.
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
