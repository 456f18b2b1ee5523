export DESIGN_NAME = ire_top
export FLOW_THREADS = 8
MACROS = fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# PARTITIONS
# Synthesis reads the partitions' RTL for their ports only and keeps them as
# black boxes, so the top's netlist does not wait for their layouts. From the
# floorplan on, each is its LEF and one Liberty view per corner, written from
# its placed database by flow/ire_top/abstract.mk. The views go into each
# corner's own list rather than ADDITIONAL_LIBS, which both corners read.
PARTITIONS   = ire_slice ire_project
ABSTRACT_DIR = $(PROJECT_ROOT)/build/flow/abstracts
# The port copies are written wherever the makefile is read, so revision A1,
# whose RTL differs, keeps its own (scripts/eco_a1.sh).
STUB_DIR     = $(PROJECT_ROOT)/build/flow/stubs

export SYNTH_BLACKBOXES = $(PARTITIONS)
export VERILOG_FILES   := $(shell $(FLOW_DIR)/ire_top/top_rtl_files.py $(DESIGN_NAME) "$(PARTITIONS)" \
                            $(STUB_DIR) $(RTL_SEARCH))
export ADDITIONAL_LEFS += $(foreach p,$(PARTITIONS),$(ABSTRACT_DIR)/$(p).lef)
export SLOW_LIB_FILES  += $(foreach p,$(PARTITIONS),$(ABSTRACT_DIR)/$(p)_slow.lib)
export FAST_LIB_FILES  += $(foreach p,$(PARTITIONS),$(ABSTRACT_DIR)/$(p)_fast.lib)

# SYNTHESIS
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/top_synth_keep.tcl

# REVISION A1
# The project's st_spare, which the AHB block reads nowhere in A0. The
# placement hook gives it a load at the STATUS read mux (A1 spare map of
# ire_top, which found neither a load nor a wire).
export KEPT_NETS = st_spare

# FLOORPLAN
# The die follows the abstracts: margin, west slices, channel, centre column,
# channel, east slices and margin across, and two slices with a channel
# between them up each side. The project sits at the north of the centre
# column and the top region below it.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/top_outline.tcl
export TOP_MARGIN          = 8.0
export TOP_CHANNEL         = 12.0
export MAX_ROUTING_LAYER   = M7
export TOP_HALO            = 1.0
export MACRO_ROWS_HALO_X   = $(TOP_HALO)
export MACRO_ROWS_HALO_Y   = $(TOP_HALO)

# Five core chains and one hclk chain. Ports 0 to 35 belong to the
# partitions' chains.
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/top_scan.tcl
export SCAN_PLAN           = {clk 36 5} {hclk 41 1}
# The top's flops stand in the upright channels and the centre column, so
# its chains are walked in vertical bands and seldom hop over a partition.
export SCAN_BANDS          = vertical

# Each slice has its pins on its own east edge, so every orientation below
# turns them to the centre column.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export PARTITION_PLAN = \
  {u_slice0  west   north R0} \
  {u_slice1  east   north MY} \
  {u_slice2  west   south MX} \
  {u_slice3  east   south R180} \
  {u_project middle north R0}

# A memory's 270 pins leave its west edge on M4. A 10 um gap gives about 480
# vertical tracks on M3 and M5 for them and room for five hold buffers on each
# input, but placed without its timing-driven mode the top put u_broadcast and
# u_residual logic there too, and global routing ended with 406 overflows,
# 314 of its 318 congestion markers in the first gap (commit 29bdedc). The
# gaps are 16 um. The lift leaves the input stream's port buffers, registers
# and hold buffers a strip below. With a 10 um strip the first routed top
# still had 840 violations after five detailed-route passes, every one of
# them in that strip and four in five on u_stream_in nets, so the strip is
# 24 um.
export TOP_MEMORY_GAP  = 16.0
export TOP_MEMORY_LIFT = 24.0
export TOP_MEMORY_HEADROOM = 12.0

export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/top_pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/top_fences.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_place_post.tcl
export SPARE_REACH           = 20

# A few scan hops still span a partition, and repair buffers them at points
# over it. Legalization must reach the nearest channel, up to 90 um away, to
# place those buffers.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
# The top's logic takes 6% of its free area. At 0.55 one 12 x 11 um spot by
# the pins of u_slot1 held 758 cells at 75% density and 31 pins a square
# micron after repair (commit 6ccb7f9), and detailed routing stalled there
# at 81 violations.
export PLACE_DENSITY        = 0.40

# The routability mode of global placement inflated the top's cells round
# after round against a weighted congestion that stayed at 1.07 to 1.22,
# because the overflow lies in the channel routes between the partitions,
# which no cell inflation relieves; after ten rounds one fence region
# diverged (GPL-0305, at 4 and at 8 threads, on the partitions' placed
# views of commit ef3d3cc). Channel routing is set by the fences, the
# layer adjustments and the repair after global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# The timing-driven mode reweights the nets of the worst paths twice. On the
# routed partition views the worst paths are the scan port routes of the
# slices (their views carry 80 ps more clock-to-output than the placed ones),
# which no cell move fixes, and after the second reweighting the wire length
# rose by 43% and then 50% in twenty iterations (commit 076de53): the top's
# logic spread over the whole region and repair then buffered 1,354 nets.
# The fences hold the port registers, and timing is left to repair.
export GPL_TIMING_DRIVEN = 0

# Fences are sized for their cells at this density and are never thinner than
# the minimum, in microns. A 2 um strip holds one scan flop (1.35 um) a row,
# and legalization failed on it once repair had resized the flops (DPL-0017);
# 3 um holds two. The density leaves room for timing repair to size
# up and clone the registers inside. Legalization keeps other cells out of a
# fence, so the AHB block leaves a band of the channel free along its north
# side for the port buffers and the buffers of its pins' nets.
export TOP_FENCE_DENSITY = 0.35
export TOP_FENCE_MINIMUM = 3.0
export TOP_AHB_BAND      = 3.0

# The result buffer's occupancy count and read pointer are two and three
# gates behind out_ready, which also enables its 256 output registers. Placed
# by their 256 multiplexer loads, they stood 120 um north of the port, and the
# path from out_ready ran up to the count's gate, back down to the enable
# tree and up again to the read pointer: -32.5 ps at SS (layout of commit
# 91018ed). They join the output stream's strip.
export TOP_FENCE_EXTRA = stream_out u_result/count* stream_out u_result/read_pointer*

# CLOCK TREE
# The partitions' clock pins get branches of their own from the port, and
# every leaf of clk is then delayed to the latest, partitions with their view
# latency. The flat tree had the top's registers at 344 to 451 ps against 414
# to 541 ps inside the partitions.
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
export CTS_PARTITION_BUFFER = BUFx12_ASAP7_75t_L
export CTS_DELAY_CELL       = BUFx4_ASAP7_75t_L
export CTS_DELAY_ESTIMATE   = 30
export CTS_BRANCH_STEP      = 70
export CTS_BALANCE_CLOCKS   = clk
# Registers that the builder left on upper-level nets move to a leaf buffer
# within this reach, in um, or get a buffer of their own.
export CTS_STRAY_REACH      = 30
# Leaves whose registers spread over more than CTS_LEAF_SPAN um are split.
# Leaf 96 drove 30 u_broadcast registers over 26 x 32 um with 17.6 fF of
# wire, three times a compact leaf, and 14 of them saw up to 80.0 ps of clock
# slew at TT against 60 ps (layout of commit 91018ed). 17 of 129 leaves spread
# over more than 30 um. A spare group's clock buffer farther than
# CTS_SPARE_REACH um from its flops moves to them, as in the project.
export POST_CTS_TCL    = $(FLOW_DIR)/scripts/cts_leaf_split.tcl
export CTS_LEAF_SPAN   = 30
export CTS_SPARE_REACH = 15
export ABSTRACT_DIR

# GLOBAL ROUTE
# The first routed top on routed partition views read up to 382 ps of slew
# after extraction, against the 320 ps limit, on 150 um channel nets driven
# by BUFx2 repair buffers, which the global route's estimate had passed. Its
# repair keeps a slew margin, in percent, as the project's does.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_slew.tcl
export REPAIR_SLEW_MARGIN   = 20

# Repair aims at a setup margin, in ps, from the tree on. On the top's long
# channel nets the estimate after global routing read +10.5 ps where
# extraction after detailed routing read -40.1 ps at SS (layout of commit
# 91018ed), so the top keeps a wider margin than the partitions' 15 ps.
export REPAIR_SETUP_MARGIN = 40
# Hold is repaired to 25 ps. With the 20 ps of the partitions, scan hops
# from u_residual to u_broadcast read -2.3 and -0.6 ps at FF after
# extraction (layout of commit eeafdcb). With 35 ps, repair put a 177 ps
# delay cell (HB4xp67) on the net that u_stream_in/half shares with the
# beat data on its way to u_slot2, and that setup path missed by 3.6 ps at
# SS (layout of commit 747fa25).
export HOLD_SLACK_MARGIN = 25

# The scan ports on the south edge reach the slices' scan pins halfway up
# their inner edges, 235 um away, and those routes took 218 ps on M2 to M5
# while M7 carried 0.4% of its capacity: scan_in[9] to u_slice1 missed setup
# by 11.5 ps at SS (layout of commit eeafdcb). Global routing puts the nets
# of the worst paths on the layers of least resistance.
export ENABLE_RESISTANCE_AWARE = 1

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_post.tcl
export REPAIR_MAX_WIRE       = 60

# The closure round's top still read up to 339.5 ps of slew at SS, all of
# it on two placement buffers with 35 and 78 loads (u_residual/place6821,
# BUFx5, and u_result/place6901, BUFx10), so the repair after global routing
# also splits every net above this fanout.
export REPAIR_MAX_FANOUT = 24

# FINISHING
# The partitions' own GDS stand in for their abstracts in the merge.
export ADDITIONAL_GDS = $(foreach p,$(PARTITIONS),$(PROJECT_ROOT)/build/flow/$(p)/results/asap7/$(p)/base/6_final.gds)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_layer_rc.tcl

# The last setup misses on the routed top are fixed by Vt swaps before the
# final database is written (final_eco.tcl). The margin covers the 1 ps by
# which the flow's timing of the top read more optimistic than sign-off's
# (commit 1ce36d9, scan_out[0]: -0.4 against -1.4 ps).
export FINAL_ECO_MARGIN = 10
export FINAL_ECO_HOLD   = 10
# A hold path left under 5 ps at FF on the routed top is mended by clock
# buffer Vt swaps (final_eco_select.tcl): the top built by make signoff at
# commit c74897f missed hold at FF by 1.6 ps in its sign-off run, at
# u_residual/stage_data[117] QN to stage_data[103] SI, where the top of
# commit 0acabc6, from the same inputs, read +10.1 ps.
export FINAL_ECO_HOLD_TARGET = 5
