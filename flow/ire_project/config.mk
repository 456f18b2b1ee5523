export DESIGN_NAME = ire_project
export FLOW_THREADS = 6
MACROS = fakeram_256x64 fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# REVISION A1
# The output requantizer's clamp conditions, from which A1 builds its sticky
# saturation flag.
export KEPT_NETS = u_output/u_requant/below_low u_output/u_requant/above_high

# OUTLINE
# Set from the first placed netlist for 52 % once routed.
export DIE_AREA  = 0 0 184 166
export CORE_AREA = 1.08 1.08 182.92 164.87

# MACROS
# The weight memories face each other across the project array. The staging
# memories stand between them in pairs whose pin columns share a channel.
export MACRO_PLAN = \
  {*u_weights0* west      north MY} \
  {*u_staging0* west+30   north R0} \
  {*u_staging2* west+47.7 north MY} \
  {*u_staging3* east-47.7 north R0} \
  {*u_staging1* east-30   north MY} \
  {*u_weights1* east      north R0}

# PINS
export PIN_PLAN = \
  {west  0.03 0.28 {dw0_valid dw0_data*}} \
  {east  0.03 0.28 {dw1_valid dw1_data*}} \
  {south 0.02 0.14 {dw2_valid dw2_data*}} \
  {south 0.15 0.30 {rs_valid rs_data*}} \
  {south 0.31 0.47 {pw_valid pw_kind pw_addr* pw_data*}} \
  {south 0.48 0.56 {clk rst_n ctl_* cfg_* st_* scan_*}} \
  {south 0.57 0.85 {res_valid res_data*}} \
  {south 0.86 0.98 {dw3_valid dw3_data*}}

# ROUTING AND SUPPLY
# M1 to M5 only, with the supply pins on the M5 straps. The strap pitch keeps
# the static drop inside the partition under 0.5 % of the supply.
export MAX_ROUTING_LAYER = M5
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn.tcl
export PDN_STRAP_PITCH   = 3.24

# Global routing keeps M2 and M3 for short and pin-access wires.
export GRT_LAYER_ADJUSTMENTS = M2 0.6 M3 0.45 M4 0.15 M5 0.15

# The project keeps the builder's own gate trees. Gate copies as proxy
# flops loaded its level-3 nets with up to 61 pins, a leaf buffer there took
# 258 ps, and setup stayed at -30 ps after repair at global routing. Copies
# beside every leaf came to 1,652. Copies for gate groups moved to their
# centre during the tree came to 598, and repair was still at -37 ps after
# 1,530 passes when stopped. With its own trees the builder pads the root
# instead (19 delay buffers).
export CTS_GATE_LEAF = 0

# Leaves longer than CTS_LEAF_SPAN, in um, are split after the tree.
export POST_CTS_TCL  = $(FLOW_DIR)/scripts/cts_leaf_split.tcl
export CTS_LEAF_SPAN = 60

# A spare group's clock buffer farther than CTS_SPARE_REACH um from its
# flops moves to them.
export CTS_SPARE_REACH = 15

# Delay buffers above a gate tree whose registers come later than the median
# register are bypassed after the tree (flow/scripts/cts_leaf_split.tcl).
export CTS_DELAY_TRIM = 1

# The repair after global routing keeps a slew margin, in percent.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_slew.tcl
export REPAIR_SLEW_MARGIN   = 20

# The clock gates' trees route without the double-spacing rule: 32 of them
# overlap in the output requantizer (flow/scripts/clock_ndr.tcl).
export GATED_TREE_NDR = none

# SCAN
# Clock, first scan port and number of chains.
export SCAN_PLAN = {clk 0 12}

# PLACEMENT
export PLACE_DENSITY = 0.62

# TARGETS
export UTILIZATION_ROUTED = 52
export UTILIZATION_GROWTH = 3
export UTILIZATION_WINDOW = 4
