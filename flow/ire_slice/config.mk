export DESIGN_NAME = ire_slice
export FLOW_THREADS = 8
MACROS = fakeram_256x64 fakeregfile_128x64 fakeram_32x46

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# REVISION A1
# The arbiter's bank conflicts, whose loads are the read grant, and the fill
# wait, which every wait term reads. Synthesis put fill_wait and
# bank_conflict[0] behind buffers that remove_buffers deleted, and left
# bank_conflict[2] without a load (A1 spare map of ire_slice).
export KEPT_NETS = fill_wait u_arbiter/bank_conflict[0] u_arbiter/bank_conflict[1] \
                   u_arbiter/bank_conflict[2] u_arbiter/bank_conflict[3]

# OUTLINE
# Set from the first placed netlist for 52 % once routed.
export DIE_AREA  = 0 0 140 144
export CORE_AREA = 1.08 1.08 138.92 142.87

# MACROS
# Instance pattern, x and y of the lower-left corner against a core edge, and
# orientation. Every memory is mirrored so that its pin column faces east,
# toward the logic and the partition's pin edge.
export MACRO_PLAN = \
  {*u_bank0*          west      north      MY} \
  {*u_halo*           west      middle     MY} \
  {*u_bank2*          west      south      MY} \
  {*u_bank1*          west+29   north      MY} \
  {*u_bank3*          west+29   south      MY} \
  {*u_expand_weights* west+58   north      MY} \
  {*u_dw_param0*      west+58   south      MY} \
  {*u_dw_param1*      west+58   south+12.2 MY} \
  {*u_dw_param2*      west+58   south+24.4 MY}

# PINS
# Side, start and end as fractions of the edge from its south or west end,
# and the ports in order.
export PIN_PLAN = \
  {east 0.04 0.36 {dw_valid dw_data* st_credit}} \
  {east 0.38 0.60 {clk rst_n ctl_* cfg_* scan_*}} \
  {east 0.62 0.96 {bc_valid bc_kind* bc_addr* bc_data*}}

# ROUTING AND SUPPLY
# M1 to M5 only, with the supply pins on the M5 straps. The strap pitch keeps
# the static drop inside the partition under 0.5 % of the supply.
export MAX_ROUTING_LAYER = M5
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn.tcl
export PDN_STRAP_PITCH   = 3.24

# Global routing keeps M2 and M3 for short and pin-access wires.
export GRT_LAYER_ADJUSTMENTS = M2 0.6 M3 0.45 M4 0.15 M5 0.15

# SCAN
# Clock, first scan port and number of chains.
export SCAN_PLAN = {clk 0 6}

# PLACEMENT
export PLACE_DENSITY = 0.62

# TARGETS
export UTILIZATION_ROUTED = 52
export UTILIZATION_GROWTH = 3
export UTILIZATION_WINDOW = 4
