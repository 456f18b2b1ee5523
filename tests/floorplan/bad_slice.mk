# The slice's configuration with a plan that its layout breaks: pins planned
# on the west edge, a routing layer above the limit and a higher utilization.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/ire_slice/config.mk

export PIN_PLAN           = {west 0.04 0.96 {*}}
export MAX_ROUTING_LAYER  = M7
export UTILIZATION_ROUTED = 70
